# ==============================================================================
# check_floorplan.tcl: placed level against floorplan and scan targets
# ==============================================================================

# Usage: CHECK_LEVEL=atc_bank|atc_top CHECK_ODB=placed.odb CHECK_CONFIG=config.mk
#        [CHECK_GLOBAL_PLACED=1] openroad -no_init -exit scripts/check_floorplan.tcl
# Every miss is printed, and the script exits non-zero if there is any.
set level  $::env(CHECK_LEVEL)
set config $::env(CHECK_CONFIG)
read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set misses 0

proc miss {message} {
    global misses
    puts "MISS: $message"
    incr misses
}

# A target that signoff/pending lists under a row is printed with the row
# and does not fail the check. Without the file every miss counts.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending_rows {}
if {[file exists $pending_file]} {
    set channel [open $pending_file r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s} $line -> row]} {
            lappend pending_rows $row
        }
    }
    close $channel
}

proc miss_unless_pending {row message} {
    global pending_rows
    if {$row in $pending_rows} {
        puts "PENDING ($row): $message"
    } else {
        miss $message
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
set settings [dict create]
set channel [open $config r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        miss "flow setting $name is not set"
        return ""
    }
    return [dict get $settings $name]
}

# Targets by level: top routing layer, supply pin layer, pin edges
if {$level eq "atc_bank"} {
    set top_layer    M5
    set supply_layer M5
    set pin_edges    {* north}
} else {
    set top_layer    M7
    set supply_layer M9
    set pin_edges    {lkup_* east xreq_* west atsreq_* west atscpl_* west
                      reg_* south clk south rst_n south mgmt_* south
                      scan_* south test_mode south}
}
if {[setting MIN_ROUTING_LAYER] ne "M2"} {
    miss "lowest routing layer is [setting MIN_ROUTING_LAYER], not M2"
}
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
    miss "highest routing layer is [setting MAX_ROUTING_LAYER], not $top_layer"
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
set banks      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Die %.2f x %.2f um, core utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
    $width $height $utilization $cell_area $macro_area]

if {$level eq "atc_bank"} {
    if {![near $width 150 3] || ![near $height 126 3]} {
        miss [format "partition is %.2f x %.2f um, not about 150 x 126" $width $height]
    }
    if {![near $utilization 52 4]} {
        miss_unless_pending bank-utilization \
            [format "partition utilization is %.1f%%, not about 52%%" $utilization]
    }
} else {
    if {![near $width 645 10] || ![near $height 323 5]} {
        miss [format "die is %.2f x %.2f um, not about 645 x 323" $width $height]
    }
}

# ------------------------------------------------------------------------------
# Macros, orientation and keep-outs
# ------------------------------------------------------------------------------
set halo [lindex [setting MACRO_PLACE_HALO] 0]
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    set left   [microns [expr {[$box xMin] - [$core xMin]}]]
    set bottom [microns [expr {[$box yMin] - [$core yMin]}]]
    set top    [microns [expr {[$core yMax] - [$box yMax]}]]

    if {$master in {fakeram_256x128 fakeram_256x64}} {
        # Band along the south edge; pin edges face a shared channel
        set band_top [microns [expr {[$box yMax] - [$core yMin]}]]
        if {$band_top > 84.5} {
            miss "$name reaches [format %.1f $band_top] um above the south edge, outside the band"
        }
        if {$orient ni {R0 MY}} {
            miss "$name is $orient, not R0 or MY"
        }
    } elseif {$master eq "fakeregfile_64x64"} {
        if {$top > 10.0} {
            miss "$name stands [format %.1f $top] um below the pin edge"
        }
        if {$orient ni {R0 MY}} {
            miss "$name is $orient, not R0 or MY"
        }
    } elseif {$master eq "atc_bank"} {
        lappend banks $inst
        if {$bottom < 10.0 && $orient ne "R0"} {
            miss "$name in the bottom row is $orient, not R0"
        }
        if {$top < 10.0 && $orient ne "MX"} {
            miss "$name in the top row is $orient, not MX"
        }
    }
}

# Pin edges of each SRAM pair face each other across the channel
set facing {}
foreach inst $macros {
    if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram_256x64}} {
        set box [$inst getBBox]
        set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
        lappend facing [list [$inst getOrient] [microns $edge]]
    }
}
foreach mirrored [lsearch -all -inline -index 0 $facing MY] {
    set partner 0
    foreach upright [lsearch -all -inline -index 0 $facing R0] {
        set gap [expr {[lindex $upright 1] - [lindex $mirrored 1]}]
        if {$gap > 10.0 && $gap < 30.0} {
            set partner 1
        }
    }
    if {!$partner} {
        miss "mirrored SRAM with its pins at x = [lindex $mirrored 1] faces no upright SRAM across a channel"
    }
}

# No standard cell inside a macro's halo. Cells still overlap after global
# placement, so on a global-placed database (CHECK_GLOBAL_PLACED) the rows are
# held to the keep-outs instead, since legalization puts cells only on rows.
set halo_dbu [ord::microns_to_dbu $halo]

proc in_keepout {box} {
    global macros halo_dbu
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu
            && [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
            return 1
        }
    }
    return 0
}

if {[info exists ::env(CHECK_GLOBAL_PLACED)]} {
    set intruders 0
    foreach row [$block getRows] {
        incr intruders [in_keepout [$row getBBox]]
    }
    puts "Keep-outs: global placement, rows checked instead of cells"
    if {$intruders > 0} {
        miss "$intruders rows inside the $halo um keep-out of a macro"
    }
} else {
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr intruders [in_keepout [$inst getBBox]]
    }
    if {$intruders > 0} {
        miss "$intruders cells inside the $halo um keep-out of a macro"
    }
}

if {$level eq "atc_top"} {
    set rows [dict create]
    foreach bank $banks {
        dict lappend rows [[$bank getBBox] yMin] $bank
    }
    if {[dict size $rows] != 2 || [llength [dict get $rows [lindex [dict keys $rows] 0]]]
        != [llength [dict get $rows [lindex [dict keys $rows] 1]]]} {
        miss "[llength $banks] partitions do not stand in two equal rows"
    } else {
        set lower [lindex [lsort -integer [dict keys $rows]] 0]
        set upper [lindex [lsort -integer [dict keys $rows]] 1]
        set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
        set planned_margin [setting ATC_MARGIN]
        set planned_spine [expr {$height - 2 * $planned_margin - 2 * $bank_height}]
        set spine [microns [expr {$upper - [[[lindex [dict get $rows $lower] 0] getBBox] yMax]}]]
        if {![near $spine $planned_spine 0.01]} {
            miss [format "spine is %.2f um tall, not %.2f" $spine $planned_spine]
        }
        set margin [microns [expr {$lower - [$die yMin]}]]
        if {![near $margin $planned_margin 0.01] || $margin > 12} {
            miss [format "south margin is %.2f um, not %.2f" $margin $planned_margin]
        }
        set columns [lsort -integer [lmap bank [dict get $rows $lower] {[$bank getBBox] xMin}]]
        set previous [$die xMin]
        foreach column $columns {
            set gap [microns [expr {$column - $previous}]]
            if {![near $gap 10 1]} {
                miss [format "channel or margin of %.1f um at x = %.1f, not 10" $gap [microns $column]]
            }
            set previous [expr {$column + [[[lindex $banks 0] getMaster] getWidth]}]
        }
    }
}

# ------------------------------------------------------------------------------
# Pins and supply pins
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                if {$layer ne $supply_layer} {
                    miss "supply pin $name has a shape on $layer, not $supply_layer"
                }
                continue
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set distance [dict create north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                                      east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
            foreach {pattern wanted} $pin_edges {
                if {[string match $pattern $name]} {
                    break
                }
            }
            if {$edge ne $wanted} {
                miss "pin $name is on the $edge edge, not $wanted"
            }
            if {$level eq "atc_bank" && $layer ne "M5"} {
                miss "pin $name is on $layer, not M5"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Follows each chain from its scan input through buffers, inverters and scan
# flops to its scan output; a chain through a partition ends at its pin.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found $iterm
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [reaches_port [$output getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc clock_root {net} {
    # Trace a clock net back through buffers, inverters and clock gates
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    set net [$pin getNet]
                }
            }
        } else {
            return [$inst getName]
        }
    }
    return ""
}

source [file join [file dirname [info script]] .. flow common scan_ends.tcl]
find_synchronizers

set indices {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend indices $index
    }
}

set chained 0
set chains  0
foreach index [lsort -integer $indices] {
    set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1} {
        miss "scan_in\[$index\] feeds [llength $loads] chain elements, not one"
        continue
    }
    set element [lindex $loads 0]
    if {[string match *dbITerm* $element]} {
        puts "Chain $index: enters [[$element getInst] getName]"
        continue
    }
    set length 0
    set roots  {}
    while 1 {
        incr length
        lappend roots [clock_root [[$element findITerm CLK] getNet]]
        set output [[$element findITerm QN] getNet]
        set next   [scan_loads $output]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            miss "chain $index forks after [$element getName]"
            break
        }
        set element [lindex $next 0]
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
        miss "chain $index mixes clocks: $roots"
    }
    set stage [synchronizer_stage $element]
    if {$stage ne ""} {
        miss "chain $index ends on [$element getName], synchronizer stage $stage"
    }
    if {![reaches_port $output "scan_out\[$index\]"]} {
        miss "chain $index does not end at scan_out\[$index\]"
    }
    incr chains
    incr chained $length
    puts "Chain $index: $length flops on $roots, ends at [$element getName]"
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[regexp {^DFF[HL]Q} $master]} {
        incr plain_flops
    }
}
if {$chains == 0 && $scan_flops > 0} {
    miss "no scan chain is stitched"
}
if {$chained != $scan_flops} {
    miss "$chained flops on chains, $scan_flops scan flops placed"
}
if {$plain_flops > 0} {
    miss "$plain_flops flops without an asynchronous reset are not scan flops"
}

# ------------------------------------------------------------------------------
# Threshold share
# ------------------------------------------------------------------------------
# At most a quarter of the standard cells (taps and fill aside) are SLVT.
set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr counted
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $counted $slvt_share]
if {$slvt_share > 25.0} {
    miss [format "SLVT share is %.1f%%, over 25%%" $slvt_share]
}

# ------------------------------------------------------------------------------
# Routed layers
# ------------------------------------------------------------------------------
# Signal wires stay at or below the level's top routing layer, and supply
# wires at or below its top supply layer. A database without wires skips
# this part and says so.
set top_routing [$tech findLayer $top_layer]
set top_supply  [$tech findLayer $supply_layer]
set wired 0
set high_signal 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_routing getRoutingLevel]} {
            incr high_signal
            break
        }
    }
}
set high_supply 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} {
                continue
            }
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_supply getRoutingLevel]} {
                incr high_supply
            }
        }
    }
}
if {$wired == 0} {
    puts "Routed layers: no signal wires in this database, not checked"
} else {
    puts "Routed layers: $wired nets with wires, $high_signal above $top_layer, $high_supply supply shapes above $supply_layer"
    if {$high_signal > 0} {
        miss "$high_signal signal nets have wires above $top_layer"
    }
    if {$high_supply > 0} {
        miss "$high_supply supply shapes lie above $supply_layer"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$misses > 0} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
