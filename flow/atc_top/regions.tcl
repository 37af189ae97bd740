# ==============================================================================
# regions.tcl: placement regions of the spine's storage
# ==============================================================================

# The return path's storage is placed along the data flow: link queues, ATS
# output and inbound queues against the west ports, each column's return
# buffers, merge and ATS slots at its column, ingress and issue at the east
# end. Flat synthesis names only registers and clock gates after their
# hierarchy, so each region takes those and the logic that feeds only them.
#
# The placers cannot take the regions as constraints. With the partitions
# fixed, global placement counts their whole area against each region's own
# and diverges (GPL-0302, GPL-0304), and detailed placement finds no room for
# a group's last cells beside the logic that shares its region (DPL-0017),
# both on scratch placements of the route-10 netlist. The regions are
# therefore applied after global placement: each group's cells move into
# their region in their global order, and detailed placement legalizes them
# there with the rest.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set region_density 0.5

# Spine rows and column extents from the placed partitions
set spine_low  [$core yMin]
set spine_high [$core yMax]
set column_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
        lappend column_edges [list [$box xMin] [$box xMax]]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
set column_edges [lsort -integer -index 0 $column_edges]
set spine_height [expr {$spine_high - $spine_low}]

# ------------------------------------------------------------------------------
# Groups by hierarchy
# ------------------------------------------------------------------------------
# Each group names its instance prefixes and where it stands: against the
# west or east end of the core, or centred on a column.
set west_patterns [list {g_link\[\d+\]\.u_link_queue\.} {g_link\[\d+\]\.u_ats_request\.} \
                       {g_link\[\d+\]\.u_inbound\.}]
set east_patterns [list {g_ingress\[\d+\]\.u_ingress\.} {u_issue\.}]
set groups [list [list west $west_patterns west] [list east $east_patterns east]]
for {set column 0} {$column < [llength $column_edges]} {incr column} {
    lappend groups [list column_$column [list "g_column\\\[$column\\\]\\.u_column"] $column]
}

# Registers and clock gates of each group
set member [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach group $groups {
        foreach pattern [lindex $group 1] {
            if {[regexp "^$pattern" $name]} {
                dict set member [$inst getId] [lindex $group 0]
                break
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Logic that feeds one group only
# ------------------------------------------------------------------------------
# A cell joins a group when every cell that it drives is of that group. The
# labels settle from the registers backwards, one logic level a pass.
proc ::atc_sink_label {inst member} {
    set label ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return "-"
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set id [[$sink getInst] getId]
            if {![dict exists $member $id]} {
                return "-"
            }
            set sink_label [dict get $member $id]
            if {$label eq ""} {
                set label $sink_label
            } elseif {$label ne $sink_label} {
                return "-"
            }
        }
    }
    return $label
}

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $member [$inst getId]] || [$master isSequential]} {
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    lappend logic $inst
}
for {set pass 0} {$pass < 40} {incr pass} {
    set added 0
    set open {}
    foreach inst $logic {
        set label [::atc_sink_label $inst $member]
        if {$label eq ""} {
            lappend open $inst
        } elseif {$label ne "-"} {
            dict set member [$inst getId] $label
            incr added
        }
    }
    set logic $open
    if {$added == 0} {
        break
    }
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Each region spans the spine's height and is as long as its cells' area
# needs at a density of one half.
set area [dict create]
set count [dict create]
dict for {id label} $member {
    set master [[odb::dbInst_getInst $block $id] getMaster]
    dict incr count $label
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[dict exists $area $label]} {
        dict set area $label [expr {[dict get $area $label] + $cell_area}]
    } else {
        dict set area $label $cell_area
    }
}

set boxes {}
foreach group $groups {
    lassign $group name patterns place
    if {![dict exists $area $name]} {
        puts "Region $name: no cells"
        continue
    }
    set length [ord::microns_to_dbu [expr {[dict get $area $name] / ($region_density * [ord::dbu_to_microns $spine_height])}]]
    if {$place eq "west"} {
        set x_low  [$core xMin]
        set x_high [expr {$x_low + $length}]
    } elseif {$place eq "east"} {
        set x_high [$core xMax]
        set x_low  [expr {$x_high - $length}]
    } else {
        lassign [lindex $column_edges $place] edge_low edge_high
        set centre [expr {($edge_low + $edge_high) / 2}]
        set x_low  [expr {$centre - $length / 2}]
        set x_high [expr {$x_low + $length}]
    }
    lappend boxes [list $name $x_low $x_high]
}

# Overlaps are resolved eastwards, then away from the east end's region
set boxes [lsort -integer -index 1 $boxes]
set east_low [$core xMax]
foreach box $boxes {
    if {[lindex $box 0] eq "east"} {
        set east_low [lindex $box 1]
    }
}
set placed {}
set previous [$core xMin]
foreach box $boxes {
    lassign $box name x_low x_high
    if {$name ne "east" && $x_low < $previous} {
        set x_high [expr {$x_high + $previous - $x_low}]
        set x_low $previous
    }
    if {$name ne "east" && $x_high > $east_low} {
        set x_low [expr {$x_low - ($x_high - $east_low)}]
        set x_high $east_low
    }
    lappend placed [list $name $x_low $x_high]
    set previous $x_high
}

set moved {}

# The west group stays where global placement put it: it already gathers
# against the west ports, and squeezed into its region beside the port
# buffers it left 300 inbound registers without a legal site (DPL-0036).
foreach box $placed {
    lassign $box name x_low x_high
    if {$name eq "west"} {
        puts [format "Region %-9s x %7.2f to %7.2f um, not moved" $name \
            [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high]]
        continue
    }
    set insts {}
    dict for {id label} $member {
        if {$label eq $name} {
            lappend insts [odb::dbInst_getInst $block $id]
        }
    }
    set members [llength $insts]

    # Global x order kept, squeezed into the region; y kept within the spine
    set low  [lindex [lsort -integer [lmap inst $insts {[$inst getBBox] xMin}]] 0]
    set high [lindex [lsort -integer [lmap inst $insts {[$inst getBBox] xMax}]] end]
    set scale [expr {double($x_high - $x_low) / max(1, $high - $low)}]
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x_low + int(([$box xMin] - $low) * $scale)}]
        set x [expr {min($x, $x_high - ([$box xMax] - [$box xMin]))}]
        set y [expr {max($spine_low, min([$box yMin], $spine_high - ([$box yMax] - [$box yMin])))}]
        $inst setLocation $x $y
    }
    foreach inst $insts {
        lappend moved $inst
    }
    puts [format "Region %-9s x %7.2f to %7.2f um, %5d cells, %7.1f um2" $name \
        [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] $members \
        [dict get $area $name]]
}

# ------------------------------------------------------------------------------
# Rest of the spine around the moved groups
# ------------------------------------------------------------------------------
# The moved cells are legalized and held while global placement places the
# others again from where they stand, with the flow's own arguments, so that
# the logic between the groups follows them. Held where they were squeezed,
# overlapping, they kept the placer's overflow above 1.8.
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus FIRM
}
set replace_args {}
if {[info exists ::global_placement_args]} {
    set replace_args [lsearch -all -inline -not -exact $::global_placement_args -force_center_initial_place]
}
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) {*}$replace_args
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
