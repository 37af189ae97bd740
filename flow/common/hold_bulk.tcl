# ==============================================================================
# hold_bulk.tcl: hold cells on every short path, in a few passes
# ==============================================================================

# After the top's tree about 4,000 to 10,000 endpoints missed hold, most of
# them scan inputs and the data inputs of gated registers, and the resizer's
# hold repair took 1 to 2 s an iteration there (atc_top-cts-3,
# atc_top-route-4): hours for the whole top. This procedure mends them in
# bulk. Each pass times the level once and reads the shortest path to each
# missing endpoint. It walks that path back from the endpoint over the cell
# inputs on it, and takes the first input whose setup slack leaves room for
# the cells that the hold miss asks for; where none does, the input with the
# most room, for as many cells as fit. A data input of a gated register whose
# enable path is long is then mended on the data side, ahead of its mux. The
# chain of hold cells stands ahead of that input only, and a pin that several
# endpoints chose gets the longest chain any of them asked for. The cells are
# legalized once at the end of the pass. What is left goes to the resizer's
# hold repair.
#
# atc_bulk_hold PREFIX CELL MARGIN SETUP_MARGIN PASSES ?BEFORE? ?AFTER?: the
# cells are named PREFIX_N and their nets PREFIX_net_N; MARGIN is the hold
# slack to reach and SETUP_MARGIN the setup slack to keep, both in the SDC's
# unit (ps). BEFORE runs ahead of each pass's edits and AFTER behind them; by
# default the cells are legalized and the parasitics estimated from
# placement. Returns the number of cells added.
proc atc_bulk_hold {prefix cell_name margin setup_margin passes
                    {before {}} {after {detailed_placement; estimate_parasitics -placement}}} {
    set cell [lindex [get_lib_cells */$cell_name] 0]
    # The first pass puts one cell on each short path, against a cautious
    # guess of its cost in setup slack, and measures what a cell gives and
    # costs; later passes size the chains by those figures.
    set hold_gain 20.0
    set setup_cost 150.0
    set added 0
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set paths [find_timing_paths -path_delay min -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max $margin]
        # The paths are read before any other timing query, which frees them
        set short {}
        foreach path $paths {
            set inputs {}
            foreach point [get_property $path points] {
                lappend inputs [get_property $point pin]
            }
            lappend short [list [get_property $path slack] [lreverse $inputs]]
        }
        set missing [llength $short]
        set worst ""
        set plan [dict create]
        set capped 0
        foreach item $short {
            lassign $item hold pins
            if {$worst eq "" || $hold < $worst} {
                set worst $hold
            }
            set wanted [expr {$pass == 1 ? 1 : int(ceil(($margin - $hold) / $hold_gain))}]
            # Cell inputs on the path, from the endpoint back; ports, clock
            # pins and the partitions' pins are passed over
            set best ""
            set best_room -1
            foreach pin $pins {
                if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
                    continue
                }
                if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
                    continue
                }
                if {[string match atc_bank* [get_property [$pin instance] ref_name]]} {
                    continue
                }
                set setup [get_property $pin slack_max]
                if {$setup eq "" || $setup > 1e6} {
                    set room $wanted
                } else {
                    set room [expr {int(floor(($setup - $setup_margin) / $setup_cost))}]
                }
                if {$room >= $wanted} {
                    set best $pin
                    set best_room $wanted
                    break
                }
                if {$room > $best_room} {
                    set best $pin
                    set best_room $room
                }
            }
            if {$best eq "" || $best_room <= 0} {
                incr capped
                continue
            }
            if {$best_room < $wanted} {
                incr capped
            }
            set name [get_full_name $best]
            if {![dict exists $plan $name] || [lindex [dict get $plan $name] 1] < $best_room} {
                dict set plan $name [list $best $best_room [get_property $best slack_min] \
                                         [get_property $best slack_max]]
            }
        }
        puts [format "Hold pass %d: %d endpoints below %.1f, worst %.1f; %d inputs to delay, %d paths limited by setup" \
                  $pass $missing $margin [expr {$worst eq "" ? 0 : $worst}] [dict size $plan] $capped]
        if {![dict size $plan]} {
            break
        }
        set chains {}
        uplevel #0 $before
        dict for {name item} $plan {
            lassign $item pin count hold setup
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
                    -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
                incr added
            }
            lappend chains [list $pin $count $hold $setup]
        }
        uplevel #0 $after
        # What a cell gave and cost, on a sample, for the next pass
        set hold_sum 0.0
        set setup_sum 0.0
        set samples 0
        foreach chain [lrange $chains 0 299] {
            lassign $chain pin count hold setup
            set new_hold [get_property $pin slack_min]
            set new_setup [get_property $pin slack_max]
            if {$new_hold ne "" && $new_hold < 1e6 && $hold ne "" && $hold < 1e6
                && $new_setup ne "" && $new_setup < 1e6 && $setup ne "" && $setup < 1e6} {
                set hold_sum [expr {$hold_sum + ($new_hold - $hold) / $count}]
                set setup_sum [expr {$setup_sum + ($setup - $new_setup) / $count}]
                incr samples
            }
        }
        if {$samples > 0 && $hold_sum > 5.0 * $samples} {
            set hold_gain [expr {$hold_sum / $samples}]
        }
        if {$samples > 0 && $setup_sum > 5.0 * $samples} {
            set setup_cost [expr {$setup_sum / $samples}]
        }
        puts [format "Hold pass %d: %d cells added (%d in all); a cell gives %.1f ps of hold slack and costs %.1f of setup slack" \
                  $pass [expr {$added - $total}] $added $hold_gain $setup_cost]
        set total $added
    }
    return $added
}
