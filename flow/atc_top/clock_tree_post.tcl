# ==============================================================================
# clock_tree_post.tcl: the top's tree step with setup and hold repair
# ==============================================================================

# Open sinks
# Sinks that the tree builder left with no net go on the nearest leaf of
# their own tree (flow/atc_top/clock_pins.tcl), ahead of the branch balance,
# which then measures them with the rest.
source [file join [file dirname [file normalize [info script]]] ../common/sram_band.tcl]
source [file join [file dirname [file normalize [info script]]] clock_pins.tcl]
puts "Open sinks hung on their trees: [atc_reconnect_open_sinks]"
atc_check_clock_pins "after the tree builder"

# Shared step
# SRAM clock pins, branch balance and hold cells in bulk, on the built tree
source [file join [file dirname [file normalize [info script]]] ../common/clock_tree_post.tcl]

# Setup repair
# The shared step repairs setup ahead of hold, with the resizer's hold repair
# before the bulk hold cells, which took hours on the top. Here setup is
# repaired after the hold cells, over every missing endpoint, and the hold
# misses that the repair leaves get hold cells in bulk and then the
# resizer's repair.
#
# Setup is repaired to a margin of 20 ps on placement estimates, and paths
# into the partitions to 40 ps (a clock uncertainty of 50 ps in place of 30
# on the partitions' clock pins, for this repair alone; the reason is given
# in flow/atc_top/global_route_post.tcl). Repaired to no margin, the top of
# atc_top-route-15 left this stage at +0.4 ps and reached -55.7 ps on the
# global route.
set setup_repair 1

if {$setup_repair} {
    set bank_clock_pins {}
    foreach cell [get_cells -filter "ref_name == atc_bank"] {
        lappend bank_clock_pins [get_pins "[get_full_name $cell]/clk"]
    }
    if {[llength $bank_clock_pins] != 8} {
        error "clock_tree_post: [llength $bank_clock_pins] partition clock pins found, not 8"
    }
    set_clock_uncertainty -setup 50 $bank_clock_pins
    set ::env(SETUP_SLACK_MARGIN) 20
    repair_timing_helper -setup
    unset ::env(SETUP_SLACK_MARGIN)
    unset_clock_uncertainty -setup $bank_clock_pins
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

# Every clock pin is still on a net when the stage ends
atc_check_clock_pins "end of the tree stage"
