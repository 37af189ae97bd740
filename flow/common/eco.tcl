# ==============================================================================
# eco.tcl: timing repair on the routed database
# ==============================================================================

# Run through the flow's make target 'run' after the final stage. It reads
# 6_final.odb with the extracted parasitics, repairs slew, clock-pin slew,
# setup and then hold (with the kit's hold cells), reroutes only the nets
# that changed, fills again and writes 7_eco.odb beside the flow's results.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]

report_worst_slack -max
report_worst_slack -min

# Repair
# Unchanged cells are locked, so that only new and resized cells move.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -verbose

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

# The hold cells are freed for hold repair alone: repair_design had used one
# as a repeater on a long net (214 ps at the slow corner).
# A level may leave setup as it stands (ATC_ECO_SETUP = 0): on the top the
# resizer's setup repair had not ended after an hour (atc_top-cts-4). A level
# with thousands of hold misses mends them in bulk (ATC_BULK_HOLD), with the
# cells legalized with the rest below.
if {![info exists ::env(ATC_ECO_SETUP)] || $::env(ATC_ECO_SETUP)} {
    repair_timing -setup -verbose
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[info exists ::env(ATC_BULK_HOLD)] && $::env(ATC_BULK_HOLD)} {
    source [file join [file dirname [info script]] hold_bulk.tcl]
    puts "ECO: [atc_bulk_hold hold_eco HB4xp67_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) 20 2 {} {}] hold cells"
} else {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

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
global_route -end_incremental -allow_congestion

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
