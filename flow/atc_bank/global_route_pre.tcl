# ==============================================================================
# global_route_pre.tcl: routing capacity of the bank
# ==============================================================================
# The platform takes a quarter of every layer's tracks off (0.25). With that,
# the bank of the oldest-first ATS pick ended its global route with 20
# gcells over by one track (M4 15, M5 3, M2 2), all in one column north-east
# of the translation SRAMs (atc_bank-route-19), while its detailed routes had
# cleared every violation within eight iterations. M2 keeps the platform's
# figure, for pin access; M3 to M5 are reduced by 0.2. Set here, the
# adjustment does not change placement.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.20
