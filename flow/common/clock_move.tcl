# ==============================================================================
# clock_move.tcl: clock-pin moves and slew repeaters on a routed level
# ==============================================================================

# Run through the flow's make target 'run' (FLOW_VARIANT=clock) on the
# threshold swaps' result, copied in as 7_eco.odb and 7_eco.sdc, with its
# extraction (CLOCK_SPEF). CLOCK_MOVES_FILE is a Tcl file that sets
# clock_moves to a list of register instance names, or empty for none.
#
# A group of leaves of the bank's tree can be clocked well after the rest:
# on atc_bank-route-18 the ten leaves of one branch east of the SRAMs
# reached their registers about 60 ps after the other leaves near them at
# SS, and the one register on a port path among their sinks was clocked
# 69.5 ps after the mean of the port registers, where the port budgets allow
# 50 ps. Each named register's clock pin moves to the nearest leaf of the
# same tree that is reachable without crossing the SRAM band, lies within
# CLOCK_MOVE_RADIUS um, and whose registers' median arrival at the slow
# corner lies within CLOCK_MOVE_WINDOW ps of the median over the tree's
# leaves. The register then launches and captures earlier, so
# hold is repaired with the kit's hold cells (HOLD_SLACK_MARGIN ps), new
# and changed cells are legalized with the others locked, only the nets
# whose pins changed lose their wires, and the router routes them again.
# The stage stops on a routing violation, and extracts and reports the
# result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 7_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] sram_band.tcl]
if {$::env(CLOCK_MOVES_FILE) ne ""} {
    source $::env(CLOCK_MOVES_FILE)
} else {
    set clock_moves {}
}

proc read_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_move {label} {
    puts "Clock move $label: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
          hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
          [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

read_parasitics $::env(CLOCK_SPEF)
report_move "routed"

# The latest rising arrival at a clock pin over the corners (the slow
# corner's), in ps. The database's instance name escapes its brackets, as
# the timer's pin pattern needs.
report_worst_slack -max
proc clock_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "clock_move: no single timer pin for [[$iterm getInst] getName]"
    }
    return [get_property $pin arrival_max_rise]
}

# Leaves: tree buffers that drive register clock pins only, by tree root
set leaves [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    set sinks {}
    set other 0
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || [string match clkload* [$inst getName]]} {
            continue
        }
        if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[$inst getMaster] getName]]} {
            lappend sinks $load
        } else {
            incr other
        }
    }
    if {[llength $sinks] && $other == 0} {
        set arrivals [lsort -real [lmap sink $sinks {clock_arrival $sink}]]
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        dict lappend leaves [tree_root $net] [list $net {*}[pin_location $driver] $median]
    }
}
if {[dict size $leaves] == 0} {
    error "clock_move: no leaf buffer found"
}

# The moves, the hold repair and the legalization run inside an incremental
# global route, so that it follows every net whose pins change
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

lassign [sram_band $block] band_top spans
set radius [expr {$::env(CLOCK_MOVE_RADIUS) * $dbu}]
set changed {}
foreach name $clock_moves {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "clock_move: $name is not in the database"
    }
    set sink [$inst findITerm CLK]
    set net [$sink getNet]
    set root [tree_root $net]
    if {![dict exists $leaves $root]} {
        error "clock_move: $name/CLK is on [$net getName], not on a leaf of a tree"
    }
    set members [dict get $leaves $root]
    set tree_median [lindex [lsort -real [lmap member $members {lindex $member 3}]] [expr {[llength $members] / 2}]]
    lassign [pin_location $sink] x y
    set best ""
    foreach member $members {
        lassign $member other_net other_x other_y other_arrival
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$other_net eq $net || $distance > $radius
            || ![reachable_xy $other_x $other_y $x $y $band_top $spans]} {
            continue
        }
        if {abs($other_arrival - $tree_median) > $::env(CLOCK_MOVE_WINDOW)} {
            continue
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $other_net
            set best_arrival $other_arrival
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_move: no leaf of $root within $::env(CLOCK_MOVE_RADIUS) um of $name\
               and $::env(CLOCK_MOVE_WINDOW) ps of the tree's median"
    }
    set old_arrival [clock_arrival $sink]
    $sink disconnect
    $sink connect $best
    puts [format "Clock move: %s/CLK from %s (%.1f ps at SS) to %s (%.1f um, its registers at %.1f ps; tree median %.1f ps)" \
        $name [$net getName] $old_arrival [$best getName] [expr {double($best_distance) / $dbu}] \
        $best_arrival $tree_median]
    lappend changed $net $best
}

# Clock gates ahead of channel branches
# A channel branch of the tree step hangs on the net of its clock gate when
# the gate has no leaf of its own, and an ICGx1 driving the branches of two
# channels took 146 ps with 294 ps of slew at SS, which clocked the tag
# channel's registers 221 ps after the output stage's (atc_bank-route-26).
# Such a gate gets a BUFx24 beside it that drives all its loads.
set gate_buffer_cell [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0]
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    set mouths 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        if {[regexp {^clkbuf_channel_[0-9]+$} [[$load getInst] getName]]} {
            incr mouths
        }
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    if {$mouths == 0} {
        continue
    }
    read_parasitics $::env(CLOCK_SPEF)
    lassign [pin_location [$inst findITerm GCLK]] x y
    insert_buffer -buffer_cell $gate_buffer_cell -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_gate_drive_$gate_buffers -net_name clknet_gate_drive_$gate_buffers
    lappend changed $net
    puts "Clock move: [$inst getName] drives [llength $loads] loads through clkbuf_gate_drive_$gate_buffers"
    incr gate_buffers
}

# Slew repeaters
# A net between two gaps of the SRAM band runs up to the band's top edge and
# back down, and nets that the ECO had buffered by distance still missed the
# slew limit on the routed extraction, at up to 548 ps against 320 at SS
# (atc_bank-route-26). Each net with a pin over the limit gets a repeater
# for its far loads, those more than 25 um from the driver or in another
# gap, grouped by gap. The repeater stands halfway along the route that the
# band allows: straight where the driver reaches the loads, else up to the
# band's top edge, along it and down.
read_parasitics $::env(CLOCK_SPEF)
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets [dict create]
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
        if {[llength [get_ports -quiet $pin_name]] == 1} {
            continue
        }
        error "clock_move: no single pin $pin_name in the slew report"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slew_nets [$net getName] $net
}
if {[sta::max_slew_violation_count] > 0 && [dict size $slew_nets] == 0} {
    error "clock_move: [sta::max_slew_violation_count] slew misses, none read from the report"
}
set reach [expr {25.0 * $dbu}]
set repeater_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set repeaters 0
dict for {net_name net} $slew_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set groups [dict create]
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        lassign [pin_location $load] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $reach && [reachable_xy $driver_x $driver_y $x $y $band_top $spans]} {
            continue
        }
        set key [expr {$y >= $band_top ? "north" : [gap_of $x $spans]}]
        dict lappend groups $key $load
    }
    dict for {key loads} $groups {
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
            # Up, along the top edge and down; the point halfway along it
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
        set pins [lmap load $loads {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
        insert_buffer -buffer_cell $repeater_cell -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name slew_repeater_$repeaters -net_name slew_repeater_net_$repeaters
        puts [format "Slew repeater %d: %d loads of %s at (%.1f, %.1f) um" $repeaters [llength $loads] \
            $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr repeaters
    }
}
puts "Clock move: $repeaters slew repeaters"

# Hold repair and legalization
read_parasitics $::env(CLOCK_SPEF)
report_move "moved"
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_move "hold repaired"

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
puts "Clock move: $added cells added, $touched wires removed"
global_route -end_incremental -allow_congestion

set report $::env(REPORTS_DIR)/8_clock_drc.rpt
file delete -force $report
detailed_route -output_drc $report -verbose 1
if {![file exists $report]} {
    error "clock_move: the detailed route wrote no report ($report)"
}
set channel [open $report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Clock move: detailed route left $violations violations ($report)"
if {$violations > 0} {
    error "clock_move: the detailed route left $violations violations"
}
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "clock_move: [llength $unrouted] nets without wires, e.g. [lrange $unrouted 0 4]"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Extract and report
# The extraction rewrites every wire of the block in order, so it runs after
# the database is written. Written after it in a trial, the database's DEF
# held 351 patch rectangles where the swaps' result held 52,817, and
# sign-off found six of its M2 shapes missing from the GDS.
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/8_clock.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_parasitics $spef
report_move "extracted"
