# ==============================================================================
# eco.tcl: timing repair on the routed database
# ==============================================================================

# Run through the flow's make target 'run' after the final stage. It reads
# 6_final.odb with the extracted parasitics, repairs slew, clock-pin slew,
# setup and then hold (with the kit's hold cells), reroutes only the nets
# that changed, extracts again and repeats while the extracted timing still
# misses. It then fills again and writes 7_eco.odb beside the flow's results.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics
# Nets that the repair splits or creates have no extracted parasitics, and
# without an estimate the resizer times them as bare pins (EST-0027). That
# left the ECO of atc_bank-route-8 at +0.6 ps where its own routed result
# extracted to -50.0 ps. Every net is therefore estimated from placement
# first, and the extraction then replaces the estimate wherever it has a net.
proc read_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_round {label} {
    puts "ECO $label: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
          hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
          [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

read_parasitics $::env(ECO_SPEF)
report_round "routed"

# Margins
# The extraction after each round catches what the estimates missed, so the
# margins need cover only one round's own changes.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set slew_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set cap_margin   [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set rounds       [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]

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

# Clock pins
# Sign-off holds clock pins to 60 ps of slew at the typical corner. A tree
# buffer whose loads see more than 75 ps at the slow corner gets the largest
# clock buffer.
proc upsize_clock_buffers {} {
    set block [ord::get_db_block]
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
    return $upsized
}

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------
remove_fillers
define_process_corner -ext_model_index 0 X
set spef $::env(ECO_SPEF)

for {set round 1} {$round <= $rounds} {incr round} {
    set_dont_use $::env(DONT_USE_CELLS)
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    # The resizer stops on nets that were edited outside it (EST-0104), here
    # by the filler removal, the router and the clock buffers' new masters.
    # The parasitics are read again after those, and they still hold, since
    # no connection changed.
    global_route -start_incremental
    upsize_clock_buffers
    read_parasitics $spef
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

    # A level may leave setup as it stands (ATC_ECO_SETUP = 0): on the top the
    # resizer's setup repair had not ended after an hour (atc_top-cts-4).
    # Setup repair can lengthen nets past the slew limit, so the slew repair
    # runs again after it.
    if {![info exists ::env(ATC_ECO_SETUP)] || $::env(ATC_ECO_SETUP)} {
        repair_timing -setup -setup_margin $setup_margin -verbose
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }

    # The hold cells are freed for hold repair alone: repair_design had used
    # one as a repeater on a long net (214 ps at the slow corner). A level
    # with thousands of hold misses mends them in bulk (ATC_BULK_HOLD), with
    # the cells legalized with the rest below.
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    if {[info exists ::env(ATC_BULK_HOLD)] && $::env(ATC_BULK_HOLD)} {
        source [file join [file dirname [info script]] hold_bulk.tcl]
        puts "ECO: [atc_bulk_hold hold_eco HB4xp67_ASAP7_75t_R $hold_margin 20 2 {} {}] hold cells"
    } else {
        repair_timing -hold -hold_margin $hold_margin -verbose
    }

    # Legalize
    # Unchanged cells are locked, so that only new and resized cells move.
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
    puts "ECO round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched wires removed"
    global_route -end_incremental -allow_congestion
    eco_detailed_route $::env(REPORTS_DIR)/7_eco_drc.rpt

    # Extract
    set spef $::env(RESULTS_DIR)/7_eco_$round.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_parasitics $spef
    report_round "round $round, extracted"
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
        break
    }
}

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------
repair_antennas
eco_detailed_route $::env(REPORTS_DIR)/7_eco_drc_antenna.rpt
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
