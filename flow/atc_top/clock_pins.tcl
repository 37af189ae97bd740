# ==============================================================================
# clock_pins.tcl: open clock pins after the tree builder, and a check for them
# ==============================================================================

# Sourced by flow/atc_top/clock_tree_post.tcl. flow/atc_top/clock_tree_pre.tcl
# records in ::tree_sinks every sink of the nets that the tree builder is to
# build, as {iterm net_name}.

proc atc_tree_leaves {net} {
    # Nets under net, through the tree's buffers alone, that drive a pin
    # other than a tree buffer's, with the driver's pin: {net iterm} pairs
    set leaves {}
    set ends 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match clkload* [$inst getName]]} {
            # A dummy load of the tree builder, whose output is open
            continue
        }
        if {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set leaves [concat $leaves [atc_tree_leaves $output]]
            }
            continue
        }
        incr ends
    }
    if {$ends > 0} {
        lappend leaves [list $net [$net getFirstOutput]]
    }
    return $leaves
}

proc atc_reconnect_open_sinks {} {
    # Hangs each recorded sink that the tree builder left with no net on the
    # leaf of its own net's tree whose driver stands nearest; returns how
    # many it hung
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach sink $::tree_sinks {
        lassign $sink iterm name
        if {[$iterm getNet] ne "NULL"} {
            continue
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set root [$block findNet $name]
        if {$root eq "NULL"} {
            error "clock_pins: $pin is open and its net $name is gone"
        }
        lassign [pin_location $iterm] x y
        set best ""
        set best_distance 0
        foreach leaf [atc_tree_leaves $root] {
            lassign $leaf net driver
            if {$driver eq "NULL"} {
                continue
            }
            lassign [pin_location $driver] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            # A net that got no tree keeps its sinks on the net itself
            set best $root
        }
        $iterm connect $best
        puts [format "clock_pins: the tree builder left %s open; hung on %s, whose driver stands %.1f um away" \
            $pin [$best getName] [expr {double($best_distance) / $dbu}]]
        incr count
    }
    return $count
}

proc atc_check_clock_pins {label} {
    # Stops the stage if a clock pin of a register, clock gate, partition or
    # SRAM, or a recorded sink, has no net
    set block [ord::get_db_block]
    set open {}
    set checked 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match *DF* $master]} {
            set pins {CLK}
        } elseif {$master eq "atc_bank"} {
            set pins {clk}
        } elseif {[regexp {^fake(ram|regfile)_} $master]} {
            set pins {clk wclk rclk}
        } else {
            continue
        }
        foreach name $pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL"} {
                continue
            }
            incr checked
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/$name"
            }
        }
    }
    if {[info exists ::tree_sinks]} {
        foreach sink $::tree_sinks {
            set iterm [lindex $sink 0]
            incr checked
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$checked == 0} {
        error "clock_pins ($label): no clock pin found to check"
    }
    set open [lsort -unique $open]
    if {[llength $open]} {
        error "clock_pins ($label): [llength $open] clock pins have no net: [lrange $open 0 19]"
    }
    puts "clock_pins ($label): all $checked clock pins are on a net"
}
