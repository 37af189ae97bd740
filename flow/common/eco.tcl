# ==============================================================================
# eco.tcl: timing repair on the routed database
# ==============================================================================

# Run through the flow's make target 'run' after the final stage. It reads
# 6_final.odb with a fresh global route, repairs slew, clock-pin slew, skew,
# setup and then hold (with the kit's hold cells), reroutes only the nets
# that changed, fills again and writes 7_eco.odb beside the flow's results.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
# Parasitics
# The repair reads a global routing of the routed database, made by the
# incremental router, which keeps the detailed wires (a plain global_route
# dropped them all, and the whole level was routed again). Read with the
# extracted parasitics instead, every net that the resizer
# changes lost its wires in its eyes (EST-0027), and it reported the bank's
# setup met where sign-off read -48.4 ps on the same database
# (atc_bank-route-5). On that database global routing read -17.2 ps and 6
# pins over the slew limit where sign-off read -48.4 ps and 47 pins, so the
# repairs below keep margins of 35 ps and 15%.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
set block [ord::get_db_block]

report_worst_slack -max
report_worst_slack -min

# Repair
# Unchanged cells are locked, so that only new and resized cells move.
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

repair_design -slew_margin 15 -cap_margin 10 -verbose

# Clock pins
# Sign-off holds clock pins to 60 ps of slew at the typical corner. A tree
# buffer whose loads see more than 75 ps at the slow corner gets the largest
# clock buffer.
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set slews [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */*clk] [get_pins clkbuf*/A]] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
        dict set slews [sta::sta_to_db_pin $pin] $slew
    }
}
set upsized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] eq [$strong getName]} {
        continue
    }
    set worst 0.0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[dict exists $slews $load]} {
            set worst [expr {max($worst, [dict get $slews $load])}]
        }
    }
    if {$worst > 75.0} {
        $inst swapMaster $strong
        incr upsized
    }
}
puts "ECO: $upsized clock buffers upsized"

# Useful skew
# Most setup misses left after the tree come from skew between leaf buffers
# (the bank's worst path at sign-off was launched 80 ps after its capture,
# atc_bank-route-5), which repair_timing does not change. A leaf buffer whose
# registers miss setup as endpoints, and whose registers' outputs have the
# slack to give, is delayed by clock buffers put ahead of its input: by the
# miss and a margin, at most the output slack less the margin, in steps of
# one BUFx12 (about 25 ps at the slow corner). Hold at those endpoints gets
# worse by the same amount and is repaired below.
set step_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set skew_margin 10.0
set skew_step   25.0
set skew_max_steps 3
set register_slack [dict create]
foreach pattern {*/D */SI */QN */Q} {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e6} {
            dict set register_slack [sta::sta_to_db_pin $pin] $slack
        }
    }
}
proc pin_slack {inst term} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || ![dict exists $::register_slack $iterm]} {
        return ""
    }
    return [dict get $::register_slack $iterm]
}
set delayed 0
set skew_buffers 0
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
        lappend tree_buffers $inst
    }
}
set plan {}
foreach inst $tree_buffers {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set worst_end 1e9
    set worst_start 1e9
    set registers 0
    set other 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set sink [$load getInst]
        if {[string match clkload* [$sink getName]]} {
            # A dummy load of the tree builder, whose output is open
            continue
        }
        if {[[$load getMTerm] getName] ne "CLK" || ![string match *DF* [[$sink getMaster] getName]]} {
            incr other
            continue
        }
        incr registers
        foreach term {D SI} {
            set slack [pin_slack $sink $term]
            if {$slack ne ""} {
                set worst_end [expr {min($worst_end, $slack)}]
            }
        }
        foreach term {QN Q} {
            set slack [pin_slack $sink $term]
            if {$slack ne ""} {
                set worst_start [expr {min($worst_start, $slack)}]
            }
        }
    }
    if {$registers == 0 || $other > 0 || $worst_end >= 0} {
        continue
    }
    set want [expr {-$worst_end + $skew_margin}]
    set give [expr {$worst_start - $skew_margin}]
    set steps [expr {min($skew_max_steps, int(ceil(min($want, $give) / $skew_step)))}]
    if {$steps > 0} {
        lappend plan [list $inst $steps $worst_end $worst_start]
    }
}
foreach item $plan {
    lassign $item inst steps worst_end worst_start
    set input [$inst findITerm A]
    for {set step 0} {$step < $steps} {incr step} {
        set buffer [odb::dbInst_create $block $step_master "clkbuf_skew_$skew_buffers"]
        set skew_net [odb::dbNet_create $block "clknet_skew_$skew_buffers"]
        $skew_net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $skew_net
        $input disconnect
        $input connect $skew_net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr skew_buffers
    }
    puts [format "ECO: %s delayed by %d steps (endpoints %.1f ps, outputs %.1f ps)" \
        [$inst getName] $steps $worst_end $worst_start]
    incr delayed
}
puts "ECO: $delayed leaf buffers delayed with $skew_buffers clock buffers"
report_worst_slack -max

# The hold cells are freed for hold repair alone: repair_design had used one
# as a repeater on a long net (214 ps at the slow corner).
repair_timing -setup -setup_margin 35 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# New and resized cells keep a site free on each side: placed hard against
# a locked register, they left its scan input without an access point
# (DRT-1231 in the detailed route below).
set moved {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lappend moved $cell
    }
}
if {[llength $moved]} {
    set_placement_padding -instances $moved -left 1 -right 1
}
puts "ECO: [llength $moved] new or resized cells placed with a site free on each side"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed lose their wires and are routed again
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched wires removed"
global_route -end_incremental

# The router can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the repair did not touch (u_slots.slot_set[6]/SI
# in the bank, twice). The wires of that pin's net are then taken off and the
# route is run again, at most four times.
proc eco_detailed_route {report} {
    set block [ord::get_db_block]
    set done {}
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
            return
        }
        if {![string match *DRT-1231* $message] || $attempt == 5} {
            error $message
        }
        set channel [open $::env(LOG_DIR)/7_eco.log]
        set log [read $channel]
        close $channel
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        set cleared 0
        foreach {match pin} $pins {
            if {[lsearch -exact $done $pin] >= 0} {
                continue
            }
            lappend done $pin
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "DRT-1231 on $pin, which is not in the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        if {$cleared == 0} {
            error "DRT-1231 again with no wire left to take off"
        }
        puts "ECO: detailed route stopped on DRT-1231; $cleared wires taken off, attempt [expr {$attempt + 1}]"
    }
}

eco_detailed_route $::env(REPORTS_DIR)/7_eco_drc.rpt
repair_antennas
eco_detailed_route $::env(REPORTS_DIR)/7_eco_drc_antenna.rpt
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
