# ==============================================================================
# global_route_post.tcl: the top's global route, as detailed routing gets it
# ==============================================================================

# The shared hook (flow/common/global_route_post.tcl) repairs slew and hold
# on global-route parasitics and routes the changed nets again after each
# pass. On the top, whose global route needs 30 extra iterations to move the
# spine's overflow over the rows, the incremental routes after each repair
# run without those iterations, and a pass of hold cells with its
# incremental route took 45 to 75 minutes (atc_top-route-8, -9); the hold
# misses on global-route parasitics that those passes faced are compared
# with the ones before any repair in atc_top-diag-1. The top's netlist is
# therefore not changed here: it goes to detailed routing as the tree step
# left it, with its hold cells placed on placement estimates, and the
# figures below record its timing on the global route. A level may still
# ask for the slew repair (ATC_GRT_REPAIR_DESIGN = 1).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The spread of the registers' clock arrivals on this route is reported by
# flow/atc_top/global_route_pre.tcl once the clock nets' routes are in.
if {[info exists ::env(ATC_GRT_REPAIR_DESIGN)] && $::env(ATC_GRT_REPAIR_DESIGN)} {
    repair_design_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
}

# Setup repair
# Nothing repaired setup after the tree: the routed top of atc_top-route-15
# missed by -55.7 ps on this route and by -52.9 ps at sign-off on 36
# endpoints, and the ECO's setup repair on the routed database stopped twice
# on GRT-0703 in its incremental global route. The global route estimate was
# within 3 ps of sign-off on that run, so setup is repaired here, to a margin
# of 20 ps that also covers the hold cells of the ECO, and the changed nets
# are routed again before detailed routing.
#
# Paths into the partitions get 20 ps more. A partition's setup arc is a
# timing check, which the top does not derate, and the bank's views are
# written without its derates (write_timing_model, on the views of
# atc_bank-route-12, gave the same Liberty with and without them); flat
# timing, which derates the bank's data path late and its capture clock
# early, read the request wires into bank 4 at -54.5 ps. The extra margin
# is a clock uncertainty on the partitions' clock pins for this repair alone
# (a pin's uncertainty replaces the clock's 30 ps, hence 50); on the top of
# atc_top-route-15 after the tree it moved the worst request pin from -8.2 to -28.2
# ps, and unset, back.
set grt_setup_margin 20
set bank_clock_pins {}
foreach cell [get_cells -filter "ref_name == atc_bank"] {
    lappend bank_clock_pins [get_pins "[get_full_name $cell]/clk"]
}
if {[llength $bank_clock_pins] != 8} {
    error "global_route_post: [llength $bank_clock_pins] partition clock pins found, not 8"
}
set_clock_uncertainty -setup 50 $bank_clock_pins
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental
unset_clock_uncertainty -setup $bank_clock_pins
estimate_parasitics -global_routing
puts "Setup repaired on the global route to a margin of $grt_setup_margin ps"
report_worst_slack -max
report_worst_slack -min
report_tns
