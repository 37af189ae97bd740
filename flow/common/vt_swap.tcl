# ==============================================================================
# vt_swap.tcl: faster threshold flavours on a routed level
# ==============================================================================

# Run through the flow's make target 'run' (FLOW_VARIANT=swap) on the ECO's
# result, copied in as 7_eco.odb and 7_eco.sdc, with its extraction
# (SWAP_SPEF). The ECO's setup repair works on the routes it starts from,
# and its route then moves the nets of the paths that it repaired: on a copy
# of atc_top-route-13, the repair reached +10.2 ps on its estimates and the
# extraction after the route read -28.0 ps (atc_top-eco-2). The three
# threshold flavours of an ASAP7 cell share its footprint and its pins, so
# the cells of the paths that still miss on the extraction can take a faster
# flavour in place; the signal nets are then routed again on their guides
# (below). Nothing else changes: the script stops if a
# cell was added, removed, given another footprint or connected otherwise.
#
# The faster cells cost hold: in a trial on the result of atc_top-eco-2 the
# swaps took setup from -28.0 to +5.6 ps and hold from +0.9 to -1.5 ps on
# the flow's extraction, and in atc_top-route-14 the hold miss ran through a
# hold buffer that had been swapped. After the repair, therefore, every
# swapped cell on a path that has less than SWAP_HOLD_MARGIN of hold is given
# its old master again, round by round, until none is left. This script ran
# on the routed bank of atc_bank-route-12 with a setup margin of 200 ps: the
# swaps took setup from +1.5 to +57.4 ps and hold from +7.4 to -21.8 ps, and
# with a hold margin of 2 ps one round gave 281 cells back their masters,
# which brought hold to +2.1 ps and left setup at +57.4 ps. In a trial of
# the same steps with no hold margin, a fresh session on the written
# database read the figures of the session that wrote it. Holding the hold cells
# (HB* and hold*) at their flavour with dont_touch, which the swap honours,
# kept hold there at +0.1 ps but let setup reach only +5.5 ps, since many
# setup paths run through hold cells; it is not used.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 7_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SWAP_SPEF)
}

proc report_swap {label} {
    puts "Swap $label: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
          hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
          [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}
report_swap "routed"

set before [dict create]
set connections [dict create]
# Signal nets that are routed now, which must still be routed at the end
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        lappend routed $net
    }
}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
    foreach iterm [$inst getITerms] {
        dict set connections "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]
    }
}

# The global router follows every change of master (its callback crashed
# without its data loaded), so the swaps run inside an incremental global
# route, as in the ECO. No connection changes, but the end of the
# incremental route takes the detailed wires off every net of a swapped
# cell: in atc_top-route-15, 856 nets of the 333 swapped cells were left
# without wires, the flow's extraction timed them without parasitics, and
# sign-off found 870 loaded nets without parasitics. The detailed route
# below routes them again; on the ECO's result of atc_top-route-16 it left
# no violation and no net without wires (atc_top-route-17).
set margin [sta::time_sta_ui [expr {$::env(SWAP_SETUP_MARGIN) * 1e-12}]]
set hold_margin [expr {$::env(SWAP_HOLD_MARGIN) * 1e-12}]

# Paths into the partitions get SWAP_BANK_MARGIN more, as on the global
# route (flow/atc_top/global_route_post.tcl): a partition's setup arc is a
# timing check, which the top does not derate, and the bank's views carry
# none of the bank's derates. On atc_top-route-16, flat timing read the fill
# wire into bank 3 at -36.6 ps where the top's sign-off read -17.9 ps, a gap
# of 18.7 ps. The margin is a clock uncertainty on the partitions' clock
# pins for the repair alone; a pin's uncertainty replaces the clock's, which
# is read from the SDC here (the timer gives a clock's uncertainty no
# property).
# The bank itself runs the script without SWAP_BANK_MARGIN.
set bank_clock_pins {}
if {[info exists ::env(SWAP_BANK_MARGIN)]} {
    foreach cell [get_cells -filter "ref_name == atc_bank"] {
        lappend bank_clock_pins [get_pins "[get_full_name $cell]/clk"]
    }
    if {[llength $bank_clock_pins] != 8} {
        error "vt_swap: [llength $bank_clock_pins] partition clock pins found, not 8"
    }
    set channel [open [file join $::env(RESULTS_DIR) 7_eco.sdc]]
    set matches [regexp -all -inline -line {^set_clock_uncertainty -setup ([0-9.]+) (?:clk|\{clk\}|\[get_clocks \{?clk\}?\])$} [read $channel]]
    close $channel
    if {[llength $matches] != 2} {
        error "vt_swap: [expr {[llength $matches] / 2}] setup uncertainties of clk in 7_eco.sdc, not one"
    }
    set clock_uncertainty [lindex $matches 1]
    set bank_uncertainty [expr {$clock_uncertainty + $::env(SWAP_BANK_MARGIN)}]
    puts "Swap: setup uncertainty $bank_uncertainty ps on the partitions' clock pins (clock $clock_uncertainty ps)"
    set_clock_uncertainty -setup $bank_uncertainty $bank_clock_pins
}

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
# The other moves, and the last pass of sizing that the repair makes after
# its sequence, are switched off: they change footprints or connections.
repair_timing -setup -sequence vt_swap -setup_margin $margin -skip_pin_swap -skip_last_gasp \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
report_swap "repaired"

# Swapped cells on paths that miss hold get their old master back
for {set round 1} {$round <= 10} {incr round} {
    if {[sta::worst_slack_cmd min] >= $hold_margin} {
        break
    }
    set revert [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 5 \
                          -slack_max [sta::time_sta_ui $hold_margin]] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            # A port's instance is the top cell, which has no database instance
            set sta_inst [$pin instance]
            if {$sta_inst eq "NULL" || $sta_inst eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst $sta_inst]
            if {$inst eq "NULL" || $inst eq ""} {
                continue
            }
            set name [$inst getName]
            if {[dict exists $before $name] && [dict get $before $name] ne [$inst getMaster]} {
                dict set revert $name [list $sta_inst [dict get $before $name]]
            }
        }
    }
    if {[dict size $revert] == 0} {
        puts "Swap: no swapped cell on the paths that miss hold"
        break
    }
    # The instance is passed as an object: its name may hold brackets
    dict for {name entry} $revert {
        lassign $entry sta_inst master
        replace_cell $sta_inst [lindex [get_lib_cells [$master getName]] 0]
    }
    report_swap "hold round $round, [dict size $revert] cells back to their masters"
}
if {[llength $bank_clock_pins]} {
    unset_clock_uncertainty -setup $bank_clock_pins
    report_swap "with the clock's uncertainty on the partitions' pins"
}
global_route -end_incremental -allow_congestion

# Routes of the swapped cells' nets
# The end of the incremental global route takes the detailed wires off the
# nets of every swapped cell (856 nets in atc_top-route-15). Routing only
# those nets stopped on DRT-1231 at the scan-enable pins of registers that
# no swap touched, one register after another, as the ECO's incremental
# route had done (atc_top-eco-1; the trial in atc_top-route-16). The ECO's
# cure is used here too (flow/atc_top/eco.tcl): the wires of every signal
# net come off, the clock nets keep theirs, and the router routes all of
# them again on their guides. The stage stops if the route leaves a
# violation.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "Swap: wires of $cleared signal nets taken off, to be routed again on their guides"
set report $::env(REPORTS_DIR)/8_swap_drc.rpt
file delete -force $report
detailed_route -output_drc $report -verbose 1
if {![file exists $report]} {
    error "vt_swap: the detailed route wrote no report ($report)"
}
set channel [open $report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Swap: detailed route left $violations violations ($report)"
if {$violations > 0} {
    error "vt_swap: the detailed route left $violations violations"
}

# Only flavours changed: the same cells, footprints and connections
set swapped 0
set slvt 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "vt_swap: $name was added"
    }
    set old [dict get $before $name]
    set new [$inst getMaster]
    if {$old ne $new} {
        if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
            error "vt_swap: $name went from [$old getName] to [$new getName], another footprint"
        }
        incr swapped
        if {[string match *_SL [$new getName]]} {
            incr slvt
        }
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "vt_swap: cells were removed"
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $connections $pin] || [dict get $connections $pin] ne [$iterm getNet]} {
            error "vt_swap: the connection of $pin changed"
        }
    }
}
# Every net that was routed is routed again. Run on its own, this check
# failed on the swaps' result of atc_top-route-15 (856 nets, before the
# detailed route above was added) and passed on the ECO's result that they
# started from.
set unrouted [lmap net $routed {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
    error "vt_swap: [llength $unrouted] routed nets lost their wires, e.g. [lrange $unrouted 0 4]"
}
puts "Swap: $swapped cells took another flavour, $slvt of them SLVT"
report_swap "swapped"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
