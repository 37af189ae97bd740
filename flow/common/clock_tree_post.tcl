# ==============================================================================
# sram_clock_attach.tcl: hang the SRAM clock pins on the register tree
# ==============================================================================

# Each pin detached before CTS joins the nearest leaf net of the tree built
# from the same root, so the SRAM is clocked with the registers around it.
# The port budgets follow the tree, so the SDC is read again once it exists.
set block [ord::get_db_block]

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach detached $::detached_clock_pins {
    lassign $detached iterm root_name
    lassign [pin_location $iterm] x y

    # Leaf nets: driven by a tree buffer and reaching register clock pins
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            continue
        }
        set sinks 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [$load isInputSignal]} {
                incr sinks
            }
        }
        if {$sinks == 0} {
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
        $iterm connect [$block findNet $root_name]
        puts "No leaf net found for [[$iterm getInst] getName]; left on $root_name"
    } else {
        $iterm connect $best
    }
}

set ::clock_tree_built 1
read_sdc $::env(ATC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
