# ==============================================================================
# clock_tree_post.tcl: the top's tree step with setup and hold repair
# ==============================================================================

# Shared step
# SRAM clock pins, branch balance and hold cells in bulk, on the built tree
source [file join [file dirname [file normalize [info script]]] ../common/clock_tree_post.tcl]

# Setup repair
# The shared step repairs setup ahead of hold, with the resizer's hold repair
# before the bulk hold cells, which took hours on the top. Here setup is
# repaired after the hold cells, over every missing endpoint, and the hold
# misses that the repair leaves get hold cells in bulk and then the
# resizer's repair.
set setup_repair 1

if {$setup_repair} {
    repair_timing_helper -setup
    detailed_placement
    estimate_parasitics -placement

    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    puts "Bulk hold after setup repair: [atc_bulk_hold hold_setup HB4xp67_ASAP7_75t_R \
        $::env(HOLD_SLACK_MARGIN) 20 2] cells"
    repair_timing_helper -hold
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
