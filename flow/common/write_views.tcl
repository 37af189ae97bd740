# ==============================================================================
# write_views.tcl: abstract and one corner's timing view of a block
# ==============================================================================

# Run through the flow's make target 'run', once for each corner: with several
# corners loaded, every view would get the slow corner's clock-to-output.
set corner    $::env(VIEW_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)

define_corners $corner
foreach lib $libraries {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed block is read with the parasitics extracted for this corner, and
# its views carry the insertion delay of its clock tree.
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
set design [[ord::get_db_block] getName]
set view $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $view

# Input slew limit
# The view's setup and hold are taken at a sharp edge on each input, but
# inside the block an input first drives its hold cells, whose delay grows
# with the edge: an HB4xp67 at the slow corner takes 67 ps at 5 ps and 95 ps
# at 80 ps. Without a limit, the top left a request wire to a partition pin
# at 539 ps of slew, and flat timing then read the hold cell's delay as 561
# ps (atc_top-route-12). Each data input of the view (the clocks aside) gets
# a maximum transition, which the level that reads the view repairs to and
# its electrical check holds it to. The value is given in ps, the view's
# time unit (checked below).
set input_limit [expr {[info exists ::env(VIEW_INPUT_MAX_TRANSITION)] ? $::env(VIEW_INPUT_MAX_TRANSITION) : 80}]
set clocks [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set channel [open $view]
set text [read $channel]
close $channel
if {![string match {*time_unit                      : "1ps";*} $text]} {
    error "write_views: $view does not give its times in ps"
}
set lines {}
set pin ""
set limited 0
foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [lsearch -exact $clocks $pin] < 0} {
        lappend lines "${indent}max_transition : $input_limit;"
        incr limited
    }
}
if {$limited == 0} {
    error "write_views: no input pin found in $view"
}
set channel [open $view w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "write_views: $limited input pins of $view limited to $input_limit ps of transition"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
