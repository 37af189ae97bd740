# ==============================================================================
# global_route_post.tcl: repair on global routing parasitics
# ==============================================================================

# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR),
# because it bars the kit's hold cells again, and hold misses of 50 ps took
# four or five buffers each. This is the same sequence with them freed for
# hold repair alone.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# A level may leave setup to the ECO on the routed database, which repairs it
# on the same kind of estimate (ATC_GRT_SETUP_REPAIR = 0)
if {![info exists ::env(ATC_GRT_SETUP_REPAIR)] || $::env(ATC_GRT_SETUP_REPAIR)} {
    repair_timing_helper -setup
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[info exists ::env(ATC_BULK_HOLD)] && $::env(ATC_BULK_HOLD)} {
    # Hold cells in bulk (flow/common/hold_bulk.tcl); what is left goes to
    # the ECO on the routed database, since the resizer's repair takes hours
    # on such a level. The cells go in on placement estimates: on global-route
    # parasitics every insertion routed its nets again, and 2,700 took over
    # 20 minutes on the top.
    source [file join [file dirname [info script]] hold_bulk.tcl]
    set cells [atc_bulk_hold hold_grt HB4xp67_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) 20 3 \
                   {global_route -start_incremental; estimate_parasitics -placement} \
                   {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}]
    puts "Bulk hold: $cells cells"
} else {
    repair_timing_helper -hold
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    # What the resizer leaves, such as a macro pin on a net shared with
    # pins that have less setup slack, gets hold cells ahead of its own pin
    # (ATC_HOLD_LEFTOVERS)
    if {[info exists ::env(ATC_HOLD_LEFTOVERS)] && $::env(ATC_HOLD_LEFTOVERS)} {
        source [file join [file dirname [info script]] hold_bulk.tcl]
        set cells [atc_bulk_hold hold_left HB4xp67_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) 20 2 \
                       {global_route -start_incremental; estimate_parasitics -placement} \
                       {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}]
        puts "Hold cells after repair: $cells"
    }
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
