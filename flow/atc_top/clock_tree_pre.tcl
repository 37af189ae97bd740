# ==============================================================================
# clock_tree_pre.tcl: the top's clock feed, trunk and column taps
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. common clock_tree_pre.tcl]

# The flow sources hooks inside a procedure: the procedures below share these
global columns spine_y segment_limit trunk_master

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk_master  [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Longest wire between two trunk buffers, in um. At 90 um a BUFx24 keeps the
# slew at the next buffer under the clock limit at the slow corner on the
# clock wire model (M4 and M5), also where it drives two such wires.
set segment_limit [expr {90.0 * $dbu}]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "atc_bank"} {
        lappend partitions $inst
    }
}
if {![llength $partitions]} {
    error "no atc_bank partitions in the block"
}

# The spine is the gap between the two rows of partitions
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set lower_top [$die yMin]
set upper_bottom [$die yMax]
foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < 2 * $middle_y} {
        set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
}
set spine_y [expr {($lower_top + $upper_bottom) / 2}]

# Columns: partitions that share an x range, west to east
set columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] {
    set box [$inst getBBox]
    if {[llength $columns] && [$box xMin] < [dict get [lindex $columns end] x_max]} {
        set column [lindex $columns end]
        dict lappend column partitions $inst
        dict set column x_max [expr {max([dict get $column x_max], [$box xMax])}]
        lset columns end $column
    } else {
        lappend columns [dict create partitions [list $inst] x_min [$box xMin] x_max [$box xMax]]
    }
}

# Each column is tapped at its partitions' clock pins and owns the spine from
# the middle of the channel on its west to the middle of the channel on its east
set count [llength $columns]
for {set index 0} {$index < $count} {incr index} {
    set column [lindex $columns $index]
    set sum 0
    foreach inst [dict get $column partitions] {
        set sum [expr {$sum + [lindex [pin_centre [$inst findITerm clk]] 0]}]
    }
    dict set column tap_x [expr {$sum / [llength [dict get $column partitions]]}]
    if {$index == 0} {
        dict set column west [$die xMin]
    } else {
        dict set column west [expr {([dict get [lindex $columns [expr {$index - 1}]] x_max] + [dict get $column x_min]) / 2}]
    }
    lset columns $index $column
}
for {set index 0} {$index < $count} {incr index} {
    set column [lindex $columns $index]
    if {$index == $count - 1} {
        dict set column east [$die xMax]
    } else {
        dict set column east [dict get [lindex $columns [expr {$index + 1}]] west]
    }
    lset columns $index $column
}
proc column_of {x} {
    set index 0
    foreach column $::columns {
        if {$x < [dict get $column east]} {
            return $index
        }
        incr index
    }
    return [expr {$index - 1}]
}

# ------------------------------------------------------------------------------
# Sinks of the core clock
# ------------------------------------------------------------------------------
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "atc_bank"} {
        set kind partitions
    } elseif {[string match ICG* $master]} {
        set kind gates
    } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set kind registers
    } else {
        error "[$inst getName]/[[$iterm getMTerm] getName] ($master) on the core clock is no register, gate or partition"
    }
    dict lappend sinks [list [column_of [lindex [pin_centre $iterm] 0]] $kind] $iterm
}

# ------------------------------------------------------------------------------
# Buffers and nets
# ------------------------------------------------------------------------------
proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master clkbuf_$name]
    set net  [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc add_chain {master prefix input points} {
    # One buffer at each point, each driving the next
    set index 0
    foreach point $points {
        set input [add_buffer $master ${prefix}_$index $input {*}$point]
        incr index
    }
    return $input
}

proc points_along {path limit} {
    # Points that cut a path of straight legs into equal pieces of at most
    # limit, the end included
    set length 0.0
    set previous [lindex $path 0]
    foreach point [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        set previous $point
    }
    set pieces [expr {max(1, int(ceil($length / $limit)))}]
    set step [expr {$length / $pieces}]
    set points {}
    set walked 0.0
    set next $step
    set previous [lindex $path 0]
    foreach point [lrange $path 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$leg > 0 && $next <= $walked + $leg + 1e-6 && [llength $points] < $pieces} {
            set fraction [expr {($next - $walked) / $leg}]
            lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
            set next [expr {$next + $step}]
        }
        set walked [expr {$walked + $leg}]
        set previous $point
    }
    return $points
}

# ------------------------------------------------------------------------------
# Feed from the clock port to the trunk centre
# ------------------------------------------------------------------------------
# The port is on the south or north edge, under or over a partition, which
# the top's wires may cross but no buffer may stand in. The feed runs along
# the die's margin to the channel nearest the trunk centre, up that channel
# to the spine and along the spine to the centre, with a buffer at the port
# and then every segment_limit or less.
set first_tap [dict get [lindex $columns 0] tap_x]
set last_tap  [dict get [lindex $columns end] tap_x]
set centre_x  [expr {($first_tap + $last_tap) / 2}]

set channel_x [dict get [lindex $columns 0] west]
foreach column [lrange $columns 1 end] {
    if {abs([dict get $column west] - $centre_x) < abs($channel_x - $centre_x)} {
        set channel_x [dict get $column west]
    }
}

lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x port_y
set core [$block getCoreArea]
if {$port_y < $spine_y} {
    set row_edge [$die yMax]
    foreach inst $partitions {
        set row_edge [expr {min($row_edge, [[$inst getBBox] yMin])}]
    }
    set margin_y [expr {([$core yMin] + $row_edge) / 2}]
} else {
    set row_edge [$die yMin]
    foreach inst $partitions {
        set row_edge [expr {max($row_edge, [[$inst getBBox] yMax])}]
    }
    set margin_y [expr {([$core yMax] + $row_edge) / 2}]
}
set start [list $port_x $margin_y]
set feed_path [list $start [list $channel_x $margin_y] [list $channel_x $spine_y] [list $centre_x $spine_y]]
set trunk_net [add_chain $trunk_master feed $clock_net [concat [list $start] [points_along $feed_path $segment_limit]]]

# ------------------------------------------------------------------------------
# Trunk along the spine
# ------------------------------------------------------------------------------
# A binary tree on the spine's centre line: each node stands midway between
# the outermost taps that it serves and drives the nodes of its two halves,
# with repeaters on any longer stretch. With four columns, every tap is
# reached through the same buffers and the same length of wire (240 um), so
# the taps stay together at every corner.
proc build_trunk {input node_x columns prefix} {
    global spine_y segment_limit trunk_master
    if {[llength $columns] == 1} {
        set column [lindex $columns 0]
        set index [dict get $column index]
        set points [points_along [list [list $node_x $spine_y] [list [dict get $column tap_x] $spine_y]] $segment_limit]
        set points [lrange $points 0 end-1]
        set input [add_chain $trunk_master ${prefix}_repeater $input $points]
        return [list $index [add_buffer $trunk_master tap_$index $input [dict get $column tap_x] $spine_y]]
    }
    set half [expr {[llength $columns] / 2}]
    set taps {}
    foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] side {west east} {
        if {[llength $part] == 1} {
            set taps [concat $taps [build_trunk $input $node_x $part ${prefix}_$side]]
            continue
        }
        set child_x [expr {([dict get [lindex $part 0] tap_x] + [dict get [lindex $part end] tap_x]) / 2}]
        set points [points_along [list [list $node_x $spine_y] [list $child_x $spine_y]] $segment_limit]
        set child [add_chain $trunk_master ${prefix}_$side $input $points]
        set taps [concat $taps [build_trunk $child $child_x $part ${prefix}_$side]]
    }
    return $taps
}

for {set index 0} {$index < $count} {incr index} {
    lset columns $index [dict replace [lindex $columns $index] index $index]
}
set tap_nets [build_trunk $trunk_net $centre_x $columns trunk]

# ------------------------------------------------------------------------------
# Column branches
# ------------------------------------------------------------------------------
# Each tap drives two branches from beside it, one to the column's
# partitions and one to the column's spine logic, which splits at once into
# the column's clock gates and its free registers. The tree builder builds
# the last two, and the gates' own branches, as separate trees; the
# post-tree hook (flow/atc_top/clock_tree_balance.tcl) then delays the
# branches to one arrival, the delay that a column's branches share ahead of
# their common buffer.
set built_nets {}
foreach {index tap_net} $tap_nets {
    set tap_x [dict get [lindex $columns $index] tap_x]
    set spine_net [add_buffer $trunk_master col${index}_spine $tap_net [expr {$tap_x + 2 * $dbu}] $spine_y]
    foreach kind {partitions gates registers} input [list $tap_net $spine_net $spine_net] offset {-2 0 4} {
        if {![dict exists $sinks [list $index $kind]]} {
            continue
        }
        set net [add_buffer $trunk_master col${index}_$kind $input [expr {$tap_x + $offset * $dbu}] $spine_y]
        foreach iterm [dict get $sinks [list $index $kind]] {
            $iterm disconnect
            $iterm connect $net
        }
        if {$kind ne "partitions"} {
            lappend built_nets [$net getName]
        }
        puts [format "Column %d %s: %d sinks from x = %.1f um" $index $kind \
            [llength [dict get $sinks [list $index $kind]]] [expr {double($tap_x) / $dbu}]]
    }
}

# Trees built below the taps: the column branches, every gated clock and
# the management clock. Every net that is to get a tree must be listed.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend built_nets [$gated getName]
        }
    }
}
# The management clock's tree starts at a buffer beside its port, which
# would otherwise drive the wire to the builder's root buffer alone.
set management_port [$block findBTerm mgmt_clk]
set management_net  [$management_port getNet]
set management_loads [$management_net getITerms]
lassign [pin_centre [lindex [$management_port getBPins] 0]] port_x port_y
set management_tree [add_buffer $trunk_master management $management_net $port_x $margin_y]
foreach iterm $management_loads {
    $iterm disconnect
    $iterm connect $management_tree
}
lappend built_nets [$management_tree getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $built_nets " "]]]

# Sinks handed to the tree builder
# The tree builder of this release can leave a sink with no net: on
# atc_top-route-15 it left the clock pin of one of the 101 gates on column 0's
# gate branch open (its report counted 106 sinks and dummy loads on that net,
# against 107), and 19 registers had no clock. A replay of the stage on the
# placed database gave the same open pin after clock_tree_synthesis and none
# before it. Every sink of the nets that it builds is recorded here with its
# net, so that the hook after the tree (flow/atc_top/clock_tree_post.tcl) can
# hang an open one on the nearest leaf of its own tree and stop the stage if
# any clock pin is left without a net.
set ::tree_sinks {}
foreach name $built_nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend ::tree_sinks [list $iterm $name]
        }
    }
}
puts "[llength $::tree_sinks] sinks recorded on [llength $built_nets] nets for the tree builder"
puts [format "Trunk from the clock port to %d taps on the spine at y = %.2f um; %d nets for the tree builder" \
    $count [expr {double($spine_y) / $dbu}] [llength $built_nets]]
