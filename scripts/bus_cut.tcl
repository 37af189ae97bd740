# ==============================================================================
# bus_cut.tcl: bus tracks at spine and row cuts, with repeaters
# ==============================================================================

# Usage: BUS_ODB=placed.odb|final.odb [BUS_REPORT=file]
#        openroad -no_init -exit -threads 1 scripts/bus_cut.tcl
# Exits non-zero when the database is missing or a bus group matches no net.
set report_file ""
if {[info exists ::env(BUS_REPORT)]} {
    set report_file [open $::env(BUS_REPORT) w]
}

proc say {line} {
    global report_file
    puts $line
    if {$report_file ne ""} {
        puts $report_file $line
    }
}

proc fail {message} {
    global report_file
    say "BUS CUT FAILED: $message"
    if {$report_file ne ""} {
        close $report_file
    }
    exit 1
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Columns are as wide as their longest entry; the first 'left' are left-aligned
proc table {header rows {left 1}} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    foreach row [linsert $rows 0 $header] {
        set line ""
        set index 0
        foreach cell $row {
            if {$index == 0} {
                append line [format "%-*s" [lindex $widths $index] $cell]
            } elseif {$index < $left} {
                append line [format "  %-*s" [lindex $widths $index] $cell]
            } else {
                append line [format "  %*s" [lindex $widths $index] $cell]
            }
            incr index
        }
        say $line
    }
    say ""
}

if {![info exists ::env(BUS_ODB)] || ![file readable $::env(BUS_ODB)]} {
    fail "no readable database in BUS_ODB"
}
read_db $::env(BUS_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Floorplan from the partition instances
# ------------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "atc_bank"} {
        lappend banks $inst
    }
}
if {[llength $banks] < 2} {
    fail "fewer than two atc_bank instances in [$block getName]"
}

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low  [$die yMin]
set spine_high [$die yMax]
set lefts {}
foreach inst $banks {
    set box [$inst getBBox]
    set bank_box($inst) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    regexp {(\d+)} [$inst getName] -> number
    set bank_number($inst) $number
    if {[$box yMax] < $middle} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
    if {[lsearch -exact $lefts [$box xMin]] < 0} {
        lappend lefts [$box xMin]
    }
}
set lefts [lsort -integer $lefts]

set columns {}
foreach left $lefts {
    foreach inst $banks {
        if {[lindex $bank_box($inst) 0] == $left} {
            lappend columns [list $left [lindex $bank_box($inst) 2]]
            break
        }
    }
}

# Vertical cuts at each column centre and each channel centre, west to east
set cuts {}
set count [llength $columns]
for {set column 0} {$column < $count} {incr column} {
    lassign [lindex $columns $column] left right
    lappend cuts [list "col $column" [expr {($left + $right) / 2}]]
    if {$column + 1 < $count} {
        set next [lindex [lindex $columns [expr {$column + 1}]] 0]
        lappend cuts [list "$column|[expr {$column + 1}]" [expr {($right + $next) / 2}]]
    }
}

# Horizontal cuts lie 2 um inside each row, clear of the partitions' edge pins
set depth [expr {[$tech getDbUnitsPerMicron] * 2}]
set row_cuts [list [list "into row 0" [expr {$spine_low - $depth}]] \
                   [list "into row 1" [expr {$spine_high + $depth}]]]
set bands {spine "row 0" "row 1"}

proc band_of {y} {
    global spine_low spine_high
    if {$y < $spine_low} {
        return "row 0"
    }
    if {$y > $spine_high} {
        return "row 1"
    }
    return spine
}

proc region_of {x y} {
    global banks bank_box columns spine_low spine_high
    foreach inst $banks {
        lassign $bank_box($inst) x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return partition
        }
    }
    if {$y >= $spine_low && $y <= $spine_high} {
        return spine
    }
    set first [lindex [lindex $columns 0] 0]
    set last  [lindex [lindex $columns end] 1]
    set bottom $spine_low
    set top    $spine_high
    foreach inst $banks {
        set bottom [expr {min($bottom, [lindex $bank_box($inst) 1])}]
        set top    [expr {max($top, [lindex $bank_box($inst) 3])}]
    }
    if {$x < $first || $x > $last || $y < $bottom || $y > $top} {
        return margin
    }
    return channel
}

say [format "Database %s, die %.2f x %.2f um" $::env(BUS_ODB) [microns [$die dx]] [microns [$die dy]]]
say [format "Spine y %.2f to %.2f um (%.2f um), %d partitions in %d columns" \
    [microns $spine_low] [microns $spine_high] [microns [expr {$spine_high - $spine_low}]] \
    [llength $banks] [llength $columns]]
set line "Vertical cuts at x (um):"
foreach cut $cuts {
    append line [format " %s %.2f," [lindex $cut 0] [microns [lindex $cut 1]]]
}
say [string trimright $line ,]
say [format "Horizontal cuts at y %.2f and %.2f um" \
    [microns [lindex [lindex $row_cuts 0] 1]] [microns [lindex [lindex $row_cuts 1] 1]]]

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
proc kind_of {master} {
    if {[$master isBlock]} {
        return block
    }
    set name [$master getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
        return register
    }
    if {[regexp {^(BUF|HB)} $name]} {
        return repeater
    }
    if {[regexp {^TIE} $name]} {
        return tie
    }
    if {[$master isFiller] || [string match TAPCELL* $name]} {
        return physical
    }
    if {[string match INV* $name]} {
        return inverter
    }
    return logic
}

# ------------------------------------------------------------------------------
# Bus groups
# ------------------------------------------------------------------------------
# Each group is a set of seed pins and a trace. A logic trace follows the
# seed's cone through every combinational cell to the registers and ports at
# its far end, so the request buses include their 4:1 selects. A buffer trace
# crosses only buffers and inverters, as a distribution tree does. The
# distribution groups come first, and the logic traces never enter their nets,
# so that no cone takes in a reset or scan enable tree. The return path
# starts at the registers of the return buffers and ATS slots, which stand
# in the return columns (g_column), or beside each bank in netlists that
# predate them (g_return); clock gates are never seeds.
set groups {
    scan     "Scan"                buffer {port scan_* port test_mode bank scan_* bank test_mode}
    reset    "Reset"               buffer {port rst_n port mgmt_rst_n from u_reset_tree.*}
    request  "Link request buses"  logic  {bank req_*}
    return   "Bank return buses"   logic  {bank rsp_*}
    merged   "Return path"         logic  {from g_column* from g_return*}
    fill     "Fill and walk bus"   logic  {bank fil_*}
    credit   "Bank credit bundles" logic  {bank crd_*}
    release  "Link credit release" logic  {into *release_west_q*}
    event    "Error events"        logic  {bank evt_*}
    register "Register port"       logic  {port reg_*}
    east     "East ports"          logic  {port lkup_*}
    west     "West ports"          logic  {port xreq_* port atsreq_* port atscpl_*}
}
set group_names {}
foreach {group title mode seeds} $groups {
    lappend group_names $group
    set group_title($group) $title
}

set max_depth 40
array set distribution {}

proc centre_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc claim {group net} {
    global group_nets net_groups
    lappend group_nets($group) $net
    lappend net_groups($net) $group
}

proc trace {group mode net direction} {
    global visited distribution group_cells group_ends truncated max_depth
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue end] net level
        set queue [lreplace $queue[set queue {}] end end]
        if {[info exists visited($group,$net)]} {
            continue
        }
        if {$mode eq "logic" && [info exists distribution($net)]} {
            continue
        }
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set visited($group,$net) 1
        claim $group $net
        if {$mode eq "buffer"} {
            set distribution($net) 1
        }
        if {$level >= $max_depth} {
            incr truncated($group)
            continue
        }
        set wanted [expr {$direction eq "backward" ? "OUTPUT" : "INPUT"}]
        set onward [expr {$direction eq "backward" ? "INPUT" : "OUTPUT"}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne $wanted} {
                continue
            }
            set inst [$iterm getInst]
            set kind [kind_of [$inst getMaster]]
            set crosses [expr {$kind in {repeater inverter} || ($kind eq "logic" && $mode eq "logic")}]
            if {!$crosses} {
                if {$kind ne "block"} {
                    set group_ends($group,$inst) $kind
                }
                continue
            }
            set group_cells($group,$inst) $kind
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [[$other getMTerm] getIoType] ne $onward} {
                    continue
                }
                lappend queue [list $next [expr {$level + 1}]]
            }
        }
        foreach bterm [$net getBTerms] {
            set group_ends($group,port:[$bterm getName]) port
        }
    }
}

array set group_nets {}
array set net_groups {}
array set truncated {}
foreach {group title mode seeds} $groups {
    set group_nets($group) {}
    set seed_x($group) {}
    set seed_pins($group) 0
    set open_pins($group) 0
    foreach {where pattern} $seeds {
        switch $where {
            bank {
                foreach inst $banks {
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {![string match $pattern [$mterm getName]] || [$mterm getSigType] ne "SIGNAL"} {
                            continue
                        }
                        incr seed_pins($group)
                        incr bank_pins($group,$bank_number($inst))
                        lappend seed_x($group) [centre_x [$iterm getBBox]]
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                            incr open_pins($group)
                            continue
                        }
                        set direction [expr {[$mterm getIoType] eq "INPUT" ? "backward" : "forward"}]
                        trace $group $mode $net $direction
                    }
                }
            }
            port {
                foreach bterm [$block getBTerms] {
                    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
                        continue
                    }
                    incr seed_pins($group)
                    lappend seed_x($group) [centre_x [$bterm getBBox]]
                    set net [$bterm getNet]
                    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                        incr open_pins($group)
                        continue
                    }
                    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
                    trace $group $mode $net $direction
                }
            }
            from -
            into {
                foreach inst [$block getInsts] {
                    if {![string match $pattern [$inst getName]]
                        || [kind_of [$inst getMaster]] ne "register"
                        || [string match ICG* [[$inst getMaster] getName]]} {
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL"} {
                            continue
                        }
                        if {$where eq "from" && [$mterm getIoType] eq "OUTPUT"} {
                            incr seed_pins($group)
                            lappend seed_x($group) [centre_x [$inst getBBox]]
                            trace $group $mode $net forward
                        } elseif {$where eq "into" && [$mterm getName] eq "D"} {
                            incr seed_pins($group)
                            lappend seed_x($group) [centre_x [$inst getBBox]]
                            trace $group $mode $net backward
                        }
                    }
                }
            }
        }
    }
    if {[llength $group_nets($group)] == 0} {
        fail "group $group ($seeds) matches no net"
    }
}

# ------------------------------------------------------------------------------
# Routed wires or placed bounding boxes
# ------------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Wire centre lines of one net, as {layer x0 y0 x1 y1}. A junction restarts
# the path at an earlier point; a via moves it to the via's other layer.
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set layer ""
    set previous {}
    array set points {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                   $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set junction [$decoder getJunctionValue]
            set previous [expr {[info exists points($junction)] ? $points($junction) : {}}]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT
                                     ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $previous] == 2 && $previous ne $point} {
                lappend segments [concat [list $layer] $previous $point]
            }
            set previous $point
            set points([$decoder getJunctionId]) $point
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
            if {[llength $previous] == 2} {
                lappend segments [concat [list via] $previous $previous]
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $segments
}

# Crossings of one net: {band cut layer} at vertical cuts, {cut layer} at
# horizontal cuts, and the partitions that its wires or its box pass over
proc crossings {net} {
    global routed cuts row_cuts banks bank_box depth spine_low spine_high
    set vertical {}
    set horizontal {}
    set over {}
    if {$routed} {
        foreach segment [wire_segments $net] {
            lassign $segment layer x0 y0 x1 y1
            if {$layer ne "via" && $y0 == $y1} {
                foreach cut $cuts {
                    lassign $cut name x
                    if {min($x0, $x1) < $x && max($x0, $x1) > $x} {
                        lappend vertical [list [band_of $y0] $name $layer]
                    }
                }
            }
            if {$layer ne "via" && $x0 == $x1} {
                foreach cut $row_cuts {
                    lassign $cut name y
                    if {min($y0, $y1) < $y && max($y0, $y1) > $y} {
                        lappend horizontal [list $name $layer]
                    }
                }
            }
            foreach inst $banks {
                lassign $bank_box($inst) bx0 by0 bx1 by1
                if {max($x0, $x1) > $bx0 + $depth && min($x0, $x1) < $bx1 - $depth
                    && max($y0, $y1) > $by0 + $depth && min($y0, $y1) < $by1 - $depth
                    && [lsearch -exact $over $inst] < 0} {
                    lappend over $inst
                }
            }
        }
    } else {
        set box [$net getTermBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set net_bands {}
        if {$y0 < $spine_low - $depth} {
            lappend net_bands "row 0"
        }
        if {$y1 > $spine_high + $depth} {
            lappend net_bands "row 1"
        }
        if {$y1 >= $spine_low - $depth && $y0 <= $spine_high + $depth} {
            lappend net_bands spine
        }
        foreach cut $cuts {
            lassign $cut name x
            if {$x0 < $x && $x1 > $x} {
                foreach band $net_bands {
                    lappend vertical [list $band $name -]
                }
            }
        }
        foreach cut $row_cuts {
            lassign $cut name y
            if {$y0 < $y && $y1 > $y} {
                lappend horizontal [list $name -]
            }
        }
        foreach inst $banks {
            lassign $bank_box($inst) bx0 by0 bx1 by1
            if {$x1 > $bx0 + $depth && $x0 < $bx1 - $depth && $y1 > $by0 + $depth && $y0 < $by1 - $depth} {
                lappend over $inst
            }
        }
    }
    return [list $vertical $horizontal $over]
}

# ------------------------------------------------------------------------------
# Tallies by group, band, cut and layer
# ------------------------------------------------------------------------------
# Every signal and clock net is counted under "all nets", and each bus net
# under its groups; in a routed database a count is of wires, else of nets.
array set tracks {}
array set layer_tracks {}
array set feed_nets {}
array set unrouted {}
array set feed_banks {}
set layers_seen {}
set row_layers_seen {}
set tally_groups [concat $group_names [list buses all]]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set names [list all]
    if {[info exists net_groups($net)]} {
        set names [concat [lsort -unique $net_groups($net)] [list buses all]]
    }
    if {$routed && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        foreach name $names {
            incr unrouted($name)
        }
    }
    lassign [crossings $net] vertical horizontal over
    foreach crossing $vertical {
        lassign $crossing band cut layer
        foreach name $names {
            incr tracks($name,$band,$cut)
            incr layer_tracks($name,$band,$cut,$layer)
        }
        if {[lsearch -exact $layers_seen $layer] < 0} {
            lappend layers_seen $layer
        }
    }
    foreach crossing $horizontal {
        lassign $crossing cut layer
        foreach name $names {
            incr tracks($name,row,$cut)
            incr layer_tracks($name,row,$cut,$layer)
        }
        if {[lsearch -exact $row_layers_seen $layer] < 0} {
            lappend row_layers_seen $layer
        }
    }
    if {[llength $over] > 0} {
        foreach name $names {
            incr feed_nets($name)
            foreach inst $over {
                incr feed_banks($name,$bank_number($inst))
            }
        }
    }
}
set layers_seen [lsort $layers_seen]
set row_layers_seen [lsort $row_layers_seen]

proc tally {name key} {
    global tracks
    return [expr {[info exists tracks($name,$key)] ? $tracks($name,$key) : 0}]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
say ""
if {$routed} {
    say "Routed database: counts are wire segments crossing each cut, by layer."
} else {
    say "Placed database: no routed wires, so counts are nets whose bounding box"
    say "crosses each cut. A box that spans the spine and a row counts in both."
}
say ""

say "Groups, pins and cones"
say ""
set rows {}
foreach group $group_names {
    set per_bank {}
    foreach inst $banks {
        set number $bank_number($inst)
        if {[info exists bank_pins($group,$number)]} {
            lappend per_bank $bank_pins($group,$number)
        }
    }
    set per_bank [lsort -unique $per_bank]
    lappend rows [list $group $group_title($group) $seed_pins($group) \
        [expr {[llength $per_bank] ? [join $per_bank /] : "-"}] $open_pins($group) \
        [llength $group_nets($group)] \
        [expr {[info exists truncated($group)] ? $truncated($group) : 0}] \
        [expr {!$routed ? "-" : [info exists unrouted($group)] ? $unrouted($group) : 0}]]
}
table {group bus seed_pins per_bank open_pins nets truncated unrouted} $rows 2

foreach band $bands {
    say "Vertical cuts, $band"
    say ""
    set header [list group]
    foreach cut $cuts {
        lappend header [lindex $cut 0]
    }
    lappend header worst
    set rows {}
    foreach name $tally_groups {
        set row [list $name]
        set worst 0
        set worst_cut -
        foreach cut $cuts {
            set value [tally $name "$band,[lindex $cut 0]"]
            lappend row $value
            if {$value > $worst} {
                set worst $value
                set worst_cut [lindex $cut 0]
            }
        }
        lappend row "$worst ($worst_cut)"
        set worst_of($name,$band) [list $worst $worst_cut]
        lappend rows $row
    }
    table $header $rows
}

say "Horizontal cuts into the rows"
say ""
set rows {}
foreach name $tally_groups {
    set row [list $name]
    foreach cut $row_cuts {
        lappend row [tally $name "row,[lindex $cut 0]"]
    }
    lappend rows $row
}
table [concat group [lmap cut $row_cuts {lindex $cut 0}]] $rows

say "Worst cut of each group"
say ""
set rows {}
foreach name $tally_groups {
    lassign $worst_of($name,spine) spine spine_cut
    lassign $worst_of($name,row\ 0) row0 row0_cut
    lassign $worst_of($name,row\ 1) row1 row1_cut
    lappend rows [list $name "$spine ($spine_cut)" "$row0 ($row0_cut)" "$row1 ($row1_cut)" \
        [tally $name "row,into row 0"] [tally $name "row,into row 1"]]
}
table {group spine "row 0" "row 1" "into row 0" "into row 1"} $rows

if {$routed} {
    say "Layers at the worst spine cut of each group, and spine tracks per layer"
    say ""
    set rows {}
    foreach name $tally_groups {
        lassign $worst_of($name,spine) worst cut
        set row [list $name $cut]
        foreach layer $layers_seen {
            set key "$name,spine,$cut,$layer"
            lappend row [expr {[info exists layer_tracks($key)] ? $layer_tracks($key) : 0}]
        }
        lappend rows $row
    }
    set row [list capacity -]
    foreach layer $layers_seen {
        set object [$tech findLayer $layer]
        if {$object ne "NULL" && [$object getDirection] eq "HORIZONTAL"} {
            lappend row [expr {($spine_high - $spine_low) / [$object getPitch]}]
        } else {
            lappend row -
        }
    }
    lappend rows $row
    table [concat group cut $layers_seen] $rows

    say "Layers at the horizontal cuts into the rows"
    say ""
    set rows {}
    foreach name $tally_groups {
        foreach cut $row_cuts {
            set row [list $name [lindex $cut 0]]
            foreach layer $row_layers_seen {
                set key "$name,row,[lindex $cut 0],$layer"
                lappend row [expr {[info exists layer_tracks($key)] ? $layer_tracks($key) : 0}]
            }
            lappend rows $row
        }
    }
    table [concat group cut $row_layers_seen] $rows 2
} else {
    set row [list "spine tracks"]
    foreach layer {M2 M4 M6} {
        set object [$tech findLayer $layer]
        lappend row [expr {($spine_high - $spine_low) / [$object getPitch]}]
    }
    say "Horizontal tracks across the spine height, before power and blockages"
    say ""
    table {{} M2 M4 M6} [list $row]
}

# Repeaters, logic and far ends of each group's cones, by region
say "Cells on each group's nets, by region (spine/channel/margin/partition)"
say ""
set rows {}
foreach group $group_names {
    foreach kind {repeater inverter logic} {
        foreach region {spine channel margin partition} {
            set cells($kind,$region) 0
        }
    }
    foreach key [array names group_cells $group,*] {
        set inst [lindex [split $key ,] 1]
        set box [$inst getBBox]
        set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr cells($group_cells($key),$region)
    }
    set row [list $group]
    foreach kind {repeater inverter logic} {
        set total 0
        set split {}
        foreach region {spine channel margin partition} {
            incr total $cells($kind,$region)
            lappend split $cells($kind,$region)
        }
        lappend row $total [join $split /]
    }
    lappend rows $row
}
table {group repeaters regions inverters regions logic regions} $rows

say "Seeds and far ends of each group's cones, x in um (far-end registers)"
say ""

proc span {values} {
    if {[llength $values] == 0} {
        return [list - - -]
    }
    set values [lsort -integer $values]
    return [list [format %.1f [microns [lindex $values 0]]] \
                 [format %.1f [microns [lindex $values [expr {[llength $values] / 2}]]]] \
                 [format %.1f [microns [lindex $values end]]]]
}

set rows {}
foreach group $group_names {
    set xs {}
    set outside 0
    set ports 0
    foreach key [array names group_ends $group,*] {
        set end [string range $key [string length $group,] end]
        if {$group_ends($key) eq "port"} {
            incr ports
            continue
        }
        if {$group_ends($key) ne "register"} {
            continue
        }
        set box [$end getBBox]
        set x [centre_x $box]
        lappend xs $x
        if {[region_of $x [expr {([$box yMin] + [$box yMax]) / 2}]] ne "spine"} {
            incr outside
        }
    }
    lappend rows [concat [list $group] [span $seed_x($group)] [list [llength $xs]] [span $xs] \
        [list $outside $ports]]
}
table {group seed_min seed_median seed_max registers min median max outside_spine ports} $rows

say "Feedthroughs: nets passing over a partition's area"
say ""
set rows {}
foreach name $tally_groups {
    set per_bank {}
    foreach number [lsort -integer [lmap inst $banks {set bank_number($inst)}]] {
        if {[info exists feed_banks($name,$number)]} {
            lappend per_bank "$number:$feed_banks($name,$number)"
        }
    }
    lappend rows [list $name [expr {[info exists feed_nets($name)] ? $feed_nets($name) : 0}] \
        [expr {[llength $per_bank] ? [join $per_bank " "] : "-"}]]
}
table {group nets "by partition"} $rows 1

# Whole level, so that cells outside the spine are seen whatever their nets
say "All standard cells of the level by region"
say ""
foreach kind {repeater inverter logic register tie} {
    foreach region {spine channel margin partition} {
        set census($kind,$region) 0
    }
}
foreach inst [$block getInsts] {
    set kind [kind_of [$inst getMaster]]
    if {$kind in {block physical}} {
        continue
    }
    set box [$inst getBBox]
    incr census($kind,[region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]])
}
set rows {}
foreach kind {repeater inverter logic register tie} {
    lappend rows [list $kind $census($kind,spine) $census($kind,channel) \
        $census($kind,margin) $census($kind,partition)]
}
table {kind spine channel margin partition} $rows

# Stretches of the spine run from channel centre to channel centre, the end
# stretches to the core's edge. Area counts every standard cell whose centre
# lies in the stretch, taps aside; space is the stretch's core area.
say "Spine stretches: cell area against space"
say ""
set core [$block getCoreArea]
set edges [list [$core xMin]]
foreach cut $cuts {
    if {[string match *|* [lindex $cut 0]]} {
        lappend edges [lindex $cut 1]
    }
}
lappend edges [$core xMax]
set stretch_rows {}
for {set index 0} {$index + 1 < [llength $edges]} {incr index} {
    set stretch_area($index) 0.0
    set stretch_registers($index) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind_of $master]
    if {$kind in {block physical}} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $spine_low || $y > $spine_high} {
        continue
    }
    for {set index 0} {$index + 1 < [llength $edges]} {incr index} {
        if {$x >= [lindex $edges $index] && $x < [lindex $edges [expr {$index + 1}]]} {
            set stretch_area($index) [expr {$stretch_area($index)
                + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            if {$kind eq "register"} {
                incr stretch_registers($index)
            }
            break
        }
    }
}
for {set index 0} {$index + 1 < [llength $edges]} {incr index} {
    set low  [lindex $edges $index]
    set high [lindex $edges [expr {$index + 1}]]
    set space [expr {[microns [expr {$high - $low}]] * [microns [expr {$spine_high - $spine_low}]]}]
    lappend stretch_rows [list "col $index" [format %.1f [microns $low]] [format %.1f [microns $high]] \
        $stretch_registers($index) [format %.0f $stretch_area($index)] [format %.0f $space] \
        [format %.1f%% [expr {100.0 * $stretch_area($index) / $space}]]]
}
table {stretch x_low x_high registers cell_area space used} $stretch_rows

if {$report_file ne ""} {
    close $report_file
}
