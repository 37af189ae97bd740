# ==============================================================================
# global_route_pre.tcl: routing capacity of the top level
# ==============================================================================

# The platform takes a quarter of every layer's tracks off (0.25). With that,
# the top's global route used 20% of the resources in all and still ended
# with 24 gcells over by one track, on M4 and M6 at the spine's centre line
# and beside the partitions' edges (atc_top-route-1). M2 keeps the platform's
# figure, for pin access; the layers above it are reduced by 0.15. Set here,
# the adjustment does not change placement.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
