# ==============================================================================
# eco.tcl: timing repair on the routed database
# ==============================================================================

# Run through the flow's make target 'run' after the final stage. It reads
# 6_final.odb with the extracted parasitics, moves clock pins that their
# leaf reaches only round the SRAM band, repairs slew (driving nets that
# still miss on the extraction with a strong buffer), clock-pin slew,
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
# clock buffer. A level may leave its tree as built (ECO_CLOCK_UPSIZE = 0):
# the upsized buffer's nets are routed again with the signal nets, and on
# the bank of atc_bank-route-13 the new route of one of them
# (clknet_2_1_0_u_compare.s2_data_clk) held 34.6 fF of wire against 19.4,
# which clocked 134 registers 110.7 ps later.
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

source [file join [file dirname [info script]] sram_band.tcl]

# Clock pins across the SRAM band
# The tree builder clusters registers by distance, and a leaf can get a
# register on the far side of an SRAM. The level routes east and west on M2
# and M4 only, which the SRAMs block, so that clock wire goes round the band:
# u_compare.s2_owner_here[21] stood 23 um from its leaf buffer, across
# g_xlat_sram[2], on 5.3 kohm of wire, and saw 188 ps of slew at the typical
# corner (atc_bank-route-9). Such a clock pin moves to the nearest leaf of the
# same tree (the same clock port or gate) whose buffer reaches it. The nets
# that lost or gained a pin are returned, to be routed again.
proc move_far_clock_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [sram_band $block] band_top spans
    if {![llength $spans]} {
        return {}
    }

    # Leaves: tree buffers that drive register clock pins only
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
            dict lappend leaves [tree_root $net] [list $net {*}[pin_location $driver] $sinks]
        }
    }

    set changed {}
    dict for {root members} $leaves {
        foreach member $members {
            lassign $member net driver_x driver_y sinks
            foreach sink $sinks {
                lassign [pin_location $sink] x y
                if {[reachable_xy $driver_x $driver_y $x $y $band_top $spans]} {
                    continue
                }
                set best ""
                foreach candidate $members {
                    lassign $candidate other_net other_x other_y
                    if {$other_net eq $net || ![reachable_xy $other_x $other_y $x $y $band_top $spans]} {
                        continue
                    }
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $other_net
                        set best_distance $distance
                    }
                }
                set name "[[$sink getInst] getName]/CLK"
                if {$best eq ""} {
                    puts "ECO: $name is across the SRAM band from [$net getName], with no leaf of $root that reaches it"
                    continue
                }
                $sink disconnect
                $sink connect $best
                puts [format "ECO: %s moved from %s (%.1f um, across the SRAM band) to %s (%.1f um)" $name \
                    [$net getName] [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}] \
                    [$best getName] [expr {double($best_distance) / $dbu}]]
                lappend changed $net $best
            }
        }
    }
    return [lsort -unique $changed]
}

# Slew on long routes
# repair_design finds load pins over the slew limit on the extraction but
# buffers each net along its placement estimate, a Steiner tree that runs
# straight across the SRAM band where the routed net goes round it at three
# times the length. In atc_bank-route-9 it found 20 such nets, buffered one,
# and 19 stayed over at SS (_30434_ drives 31 um away on 97 um of wire). A
# net whose load still sees more than the margined limit on the extraction
# is driven by the strong buffer instead: a buffer driver is swapped to it,
# any other driver gets one beside it.
proc drive_slow_nets {slew_margin} {
    set strong BUFx6f_ASAP7_75t_L
    # Pins over the margined limit
    # The timer lists only pins over their limit, so the design's limit is
    # set to the margined one for the listing and put back after it.
    set limit [expr {[sta::time_sta_ui [rsz::default_max_slew]] * (1.0 - $slew_margin / 100.0)}]
    set_max_transition $limit [current_design]
    with_output_to_variable text {
        report_check_types -max_slew -violators -digits 3
    }
    set_max_transition [sta::time_sta_ui [rsz::default_max_slew]] [current_design]
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line match pin_name]} {
            # Instance names and partition pins can both hold brackets, so
            # the pin is found by its two parts in the database, which keeps
            # an instance name's brackets escaped
            set slash [string last / $pin_name]
            set inst_name [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]
            set inst_name [string map {[ \\[ ] \\]} $inst_name]
            set pin_part [string map {\\ {}} [string range $pin_name [expr {$slash + 1}] end]]
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst eq "NULL" || [set pin [$inst findITerm $pin_part]] eq "NULL"} {
                error "ECO: slew miss on $pin_name, which is not in the database"
            }
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    # Strong drivers
    # insert_buffer is given the new names, since without them it crashed in
    # this OpenROAD (makeNewInstName).
    set swapped 0
    set added 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $strong]
            incr swapped
        } else {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $strong \
                -buffer_name slew_buffer -net_name slew_net \
                -location [lmap value [pin_location $driver] {expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}}]
            incr added
        }
    }
    puts "ECO: [llength $nets] nets over [sta::format_time [sta::time_ui_sta $limit] 1] ps on the extraction, $swapped buffers swapped, $added added"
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
    set moved_nets {}
    if {$round == 1} {
        set moved_nets [move_far_clock_pins]
    }
    if {![info exists ::env(ECO_CLOCK_UPSIZE)] || $::env(ECO_CLOCK_UPSIZE)} {
        upsize_clock_buffers
    }
    read_parasitics $spef
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
    drive_slow_nets $slew_margin

    # A level may leave setup as it stands (ATC_ECO_SETUP = 0): on the top the
    # resizer's setup repair had not ended after an hour (atc_top-cts-4).
    # Setup repair can lengthen nets past the slew limit, so the slew repair
    # runs again after it.
    if {![info exists ::env(ATC_ECO_SETUP)] || $::env(ATC_ECO_SETUP)} {
        # Pin swaps are left out: the slew repair after them stopped on
        # RSZ-0074 at a swapped gate's net, whose global route the
        # incremental router had not followed (round 5 of the bank).
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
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
        if {[info exists ::env(ATC_HOLD_LEFTOVERS)] && $::env(ATC_HOLD_LEFTOVERS)} {
            source [file join [file dirname [info script]] hold_bulk.tcl]
            puts "ECO: [atc_bulk_hold hold_left HB4xp67_ASAP7_75t_R $hold_margin 20 2 {} {}] hold cells after repair"
        }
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
    foreach net $moved_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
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
