# ==============================================================================
# report_placed.tcl: placed timing by mode and corner, and cell census
# ==============================================================================

# Run through the flow's make target 'run' so that its library lists are set.
# Each mode's SDC is read in a session of its own with both corners loaded;
# setup is read at the slow corner and hold at the fast one.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode   $::env(REPORT_MODE)
set report $::env(REPORT_FILE)

set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

# Cell census: taps, fill and macros aside; buffers and thresholds counted
set cells 0
set buffers 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}

set channel [open $report w]
puts $channel [format "%-6s setup_wns_ps %9.1f setup_tns_ps %11.1f hold_wns_ps %8.1f" \
    $mode $setup_wns $setup_tns $hold_wns]
puts $channel [format "cells %d buffers %d slvt %.1f%% cell_area_um2 %.1f" \
    $cells $buffers [expr {100.0 * $slvt / $cells}] $area]
close $channel

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "%-6s setup_wns_ps %9.1f setup_tns_ps %11.1f hold_wns_ps %8.1f" \
    $mode $setup_wns $setup_tns $hold_wns]
