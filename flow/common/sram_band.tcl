# ==============================================================================
# sram_band.tcl: SRAM band geometry and clock tree walks
# ==============================================================================

# A level routes east and west on M2 and M4 only, which the SRAMs block, so a
# cell between two SRAMs can be reached from the north alone.

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_root {net} {
    # The net that a port or a clock gate drives, through buffers alone
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|HB)} [$master getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

proc sram_band {block} {
    # Top edge of the band and the x span of each SRAM, in database units
    set band_top 0
    set spans {}
    foreach inst [$block getInsts] {
        if {[string match fakeram_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set band_top [expr {max($band_top, [$box yMax])}]
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    return [list $band_top $spans]
}

proc gap_of {x spans} {
    # Index of the gap between SRAM spans that holds x, or -1 over an SRAM
    set gap 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$x < $low} {
            return $gap
        }
        if {$x <= $high} {
            return -1
        }
        incr gap
    }
    return $gap
}

proc reachable_xy {driver_x driver_y x y band_top spans} {
    # Whether a driver at one point can reach a pin at another: above the
    # band anything can, in it only within the same gap between SRAMs
    if {$y >= $band_top || $driver_y >= $band_top} {
        return 1
    }
    return [expr {[gap_of $driver_x $spans] == [gap_of $x $spans]}]
}

proc reachable {driver leaf band_top spans} {
    return [reachable_xy {*}[pin_location $driver] {*}[pin_location $leaf] $band_top $spans]
}
