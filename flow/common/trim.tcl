# ==============================================================================
# trim.tcl: last repairs on a routed level, on its own extraction
# ==============================================================================

# Run through the flow's make target 'run' (FLOW_VARIANT=trim) on the last
# stage's result, copied in as 7_eco.odb and 7_eco.sdc, with that result's
# extraction (TRIM_SPEF). TRIM_FILE is a Tcl file that sets hold_moves to a
# list of data pins, or empty for none.
#
# The stages before this one route every signal net again after their
# threshold swaps and end without a look at the new wires, and they time the
# port budgets against the reference register that the SDC picked when the
# tree was built. On atc_bank-route-27 sign-off read the clock-pin stage's
# swaps with a new reference register, 15 ps later, and found what the flow
# had not seen: setup -14.9 ps on one port path, two data pins over the slew
# limit (341 ps and 329 ps against 320 ps at SS) and the 32 registers of one
# leaf, most of them port registers moved there by the clock-pin stage, at
# 67.7 ps of slew at TT against 60 ps. This stage therefore
#   * reads the SDC again with the tree built, so that the port budgets
#     follow the register nearest the present mean arrival, as sign-off's do;
#   * moves the hold cell ahead of an input buffer behind it, onto the loads
#     that need it, for each pin named in hold_moves: the pin then hangs on
#     the buffer's output without the hold cell's delay (a clock gate's
#     enable, clocked from near the root, needs no hold delay);
#   * splits a leaf buffer of the tree where its clock pins' slew at the
#     slow corner exceeds TRIM_CLOCK_SLEW ps;
#   * puts a repeater ahead of the data pins whose slew exceeds
#     TRIM_SLEW_LIMIT ps, halfway along the route that the SRAM band allows;
# then repairs hold, legalizes the new and changed cells with the others
# locked, routes the nets whose pins changed again, stops on a routing
# violation or a net without wires, and extracts and reports the result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 7_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] sram_band.tcl]
if {$::env(TRIM_FILE) ne ""} {
    source $::env(TRIM_FILE)
} else {
    set hold_moves {}
}

proc read_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_trim {label} {
    puts "Trim $label: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
          hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
          [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

# The database's instance names escape their brackets, as the timer's pin
# patterns need
proc timer_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "trim: no single timer pin for $name"
    }
    return $pin
}

# Port budgets against the present tree
read_parasitics $::env(TRIM_SPEF)
report_trim "routed, the stage's SDC"
set ::clock_tree_built 1
read_sdc $::env(ATC_SDC)
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
    puts "Trim: port budgets refer to [sta::get_full_name $::clock_arrival::chosen($key)] ($key)"
}
report_worst_slack -max
report_trim "routed"

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
lassign [sram_band $block] band_top spans
set changed {}

# Hold cells ahead of input buffers
foreach name $hold_moves {
    lassign [split $name /] inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
        error "trim: $name is not in the database"
    }
    set pin [$inst findITerm $term_name]
    set net [$pin getNet]
    set buffer [$net getFirstOutput]
    if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
        error "trim: $name is not driven by a buffer"
    }
    set buffer_in [[$buffer getInst] findITerm A]
    set middle [$buffer_in getNet]
    set hold [$middle getFirstOutput]
    if {$hold eq "NULL" || ![string match HB* [[[$hold getInst] getMaster] getName]]
        || [llength [$middle getITerms]] != 2} {
        error "trim: the buffer ahead of $name is not fed by a hold cell alone"
    }
    set hold_in [[$hold getInst] findITerm A]
    set source [$hold_in getNet]
    # source -> buffer -> net -> {pin, hold cell}; hold cell -> middle -> other loads
    set others {}
    foreach load [$net getITerms] {
        if {![$load isOutputSignal] && $load ne $pin} {
            lappend others $load
        }
    }
    if {[llength $others] == 0} {
        error "trim: $name is the only load of its buffer; the hold cell would have nothing to drive"
    }
    $hold_in disconnect
    $buffer_in disconnect
    $buffer_in connect $source
    $hold_in connect $net
    foreach load $others {
        $load disconnect
        $load connect $middle
    }
    lappend changed $source $net $middle
    puts "Trim: $name hangs on [[$buffer getInst] getName] ahead of [[$hold getInst] getName],\
          which now drives [llength $others] other loads"
}

# Leaf buffers over the clock slew
# A leaf whose clock pins' slew at the slow corner exceeds TRIM_CLOCK_SLEW
# ps is split: a copy of its buffer, driven from the same net, stands at the
# centre of the half of its sinks farthest from it and clocks them. The slew
# of the leaf of atc_bank-route-27 came from its wire, not its buffer: the
# strongest buffer in its place read 67.9 ps at TT where the BUFx12 had read
# 67.7 ps, over sinks spread 23 um by 27 um from one corner.
set splits 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    set worst 0
    set sinks {}
    set leaf 1
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [string match clkload* [[$load getInst] getName]]} {
            continue
        }
        if {[[$load getMTerm] getName] ne "CLK" || ![string match *DF* [[[$load getInst] getMaster] getName]]} {
            set leaf 0
            break
        }
        set worst [expr {max($worst, [get_property [timer_pin $load] slew_max])}]
        lappend sinks $load
    }
    if {!$leaf || [llength $sinks] < 2 || $worst <= $::env(TRIM_CLOCK_SLEW)} {
        continue
    }
    set inst [$driver getInst]
    lassign [pin_location $driver] driver_x driver_y
    set ranked [lsort -integer -index 0 [lmap sink $sinks {
        lassign [pin_location $sink] x y
        list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $sink
    }]]
    set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        lassign [pin_location $sink] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $far]}]
    set centre_y [expr {$sum_y / [llength $far]}]
    set name [$inst getName]_split
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    foreach sink $far {
        $sink disconnect
        $sink connect $copy_net
    }
    lappend changed $net [[$inst findITerm A] getNet] $copy_net
    puts [format "Trim: %s split, %d of its %d clock pins (%.1f ps at SS) on %s at (%.1f, %.1f) um" \
        [$inst getName] [llength $far] [llength $sinks] $worst $name \
        [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
    incr splits
}
puts "Trim: $splits leaf buffers split"

# Slew repeaters
read_parasitics $::env(TRIM_SPEF)
set limit [expr {double($::env(TRIM_SLEW_LIMIT))}]
set slew_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    set over {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set slew [get_property [timer_pin $load] slew_max]
        if {$slew ne "" && $slew > $limit} {
            lappend over $load
        }
    }
    if {[llength $over]} {
        dict set slew_nets [$net getName] [list $net $over]
    }
}
set repeater_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set repeaters 0
dict for {net_name entry} $slew_nets {
    lassign $entry net loads
    lassign [pin_location [$net getFirstOutput]] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [pin_location $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    if {[reachable_xy $driver_x $driver_y $centre_x $centre_y $band_top $spans]} {
        set x [expr {($driver_x + $centre_x) / 2}]
        set y [expr {($driver_y + $centre_y) / 2}]
    } else {
        # Up, along the band's top edge and down; the point halfway along it
        set top [expr {$band_top + $dbu}]
        set up [expr {max(0, $top - $driver_y)}]
        set across [expr {abs($centre_x - $driver_x)}]
        set down [expr {max(0, $top - $centre_y)}]
        set half [expr {($up + $across + $down) / 2}]
        if {$half <= $up} {
            set x $driver_x
            set y [expr {$driver_y + $half}]
        } elseif {$half <= $up + $across} {
            set x [expr {$driver_x + ($centre_x > $driver_x ? 1 : -1) * ($half - $up)}]
            set y $top
        } else {
            set x $centre_x
            set y [expr {$top - ($half - $up - $across)}]
        }
    }
    set pins [lmap load $loads {timer_pin $load}]
    insert_buffer -buffer_cell $repeater_cell -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name trim_repeater_$repeaters -net_name trim_repeater_net_$repeaters
    lappend changed $net
    puts [format "Trim repeater %d: %d loads of %s at (%.1f, %.1f) um" $repeaters [llength $loads] \
        $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr repeaters
}
puts "Trim: $repeaters slew repeaters"

# Hold repair and legalization
read_parasitics $::env(TRIM_SPEF)
report_trim "edited"
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_trim "hold repaired"

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed lose their wires and are routed again
set touched 0
foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    if {![dict exists $before $name]} {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
puts "Trim: $added cells added, $touched wires removed"
global_route -end_incremental -allow_congestion

set report $::env(REPORTS_DIR)/8_trim_drc.rpt
file delete -force $report
detailed_route -output_drc $report -verbose 1
if {![file exists $report]} {
    error "trim: the detailed route wrote no report ($report)"
}
set channel [open $report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Trim: detailed route left $violations violations ($report)"
if {$violations > 0} {
    error "trim: the detailed route left $violations violations"
}
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "trim: [llength $unrouted] nets without wires, e.g. [lrange $unrouted 0 4]"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/8_trim.sdc

# Extract and report, after the database is written (as in clock_move.tcl)
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/8_trim.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_parasitics $spef
report_trim "extracted"
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
