# ==============================================================================
# clock_tree_post.tcl: SRAM clock pins on the register tree, then repair
# ==============================================================================

# Each pin taken off before CTS gets a clock buffer of its own beside it,
# driven from the net that drives the nearest leaf buffer of the register
# tree of the net that clocked it. A leaf drives flop clock pins only and is
# reached from that net through tree buffers alone. The SRAM is then clocked
# at the depth of the registers around it; hung on a leaf net directly, the
# register files were clocked 80 to 120 ps after their neighbours, which
# cost hold buffers on every input.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

source [file join [file dirname [info script]] sram_band.tcl]

# Tree buffers in the SRAM band
# The level routes east and west on M2 and M4 only, which the SRAMs block, so
# cells between two SRAMs can be reached from the north alone. Once the cells
# spread into the south ends of the channels, the tree builder put a buffer
# two levels above the leaves in the channel between the translation SRAMs,
# under a parent east of them: the parent's wire went round the SRAMs' north
# end, 160 ps at the fast corner after global routing, and hold repair stuck
# at -82.5 ps behind it (atc_bank-route-21). A copy of the parent north of the
# band put one long wire ahead of a whole branch where the parent was the
# tree's first buffer (87 ps late, atc_bank-route-22). A tree buffer above the
# leaves that its parent cannot reach therefore moves north of the band above
# where it stood, driven by the same parent at the same depth; from there it
# reaches its own loads in any gap. Leaves are handled below.
lassign [sram_band $block] band_top spans

if {[llength $spans]} {
    # From the root down, so that a buffer whose parent has moved is reached
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {!([string match clkbuf_* $name] || [string match delaybuf_* $name])
            || [string match clkbuf_leaf_* $name]
            || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set depth 0
        set net [[$inst findITerm A] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && $depth < 64} {
            set driver [[$net getFirstOutput] getInst]
            if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            incr depth
            set net [[$driver findITerm A] getNet]
        }
        lappend candidates [list $depth $inst]
    }
    set moved_tree 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        set inst [lindex $candidate 1]
        set name [$inst getName]
        set input [$inst findITerm A]
        set parent [$input getNet]
        if {$parent eq "NULL" || [$parent getFirstOutput] eq "NULL"} {
            continue
        }
        if {[reachable [$parent getFirstOutput] $input $band_top $spans]} {
            continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$band_top + 1000}]
        $inst setPlacementStatus PLACED
        puts [format "%s: driven across an SRAM by %s; moved %.1f um north of the band" \
            $name [[[$parent getFirstOutput] getInst] getName] \
            [expr {double($band_top + 1000 - $y) / [$block getDbUnitsPerMicron]}]]
        incr moved_tree
    }
    puts "$moved_tree tree buffers moved north of the SRAM band"
}

# Leaves in the SRAM band
# The level routes east and west on M2 and M4 only, which the SRAMs block, so
# cells between two SRAMs can be reached from the north alone. The tree
# builder does not know that, and a leaf buffer between two SRAMs driven from
# across one of them was routed round it (140 ps at one leaf at the fast
# corner, after global routing). Such leaves get a copy of their parent
# buffer, driven from the same net as the parent and standing just north of
# the band above them, so they keep their depth and the parent its load.
lassign [sram_band $block] band_top spans

if {[llength $spans]} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set input  [$inst findITerm A]
        set parent [$input getNet]
        if {[reachable [$parent getFirstOutput] $input $band_top $spans]} {
            continue
        }
        lassign [pin_location $input] x y
        dict lappend groups [list $parent [gap_of $x $spans]] $input
    }
    set copies 0
    dict for {key inputs} $groups {
        set parent [lindex $key 0]
        set driver [[$parent getFirstOutput] getInst]
        set sum 0
        foreach input $inputs {
            set sum [expr {$sum + [lindex [pin_location $input] 0]}]
        }
        set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_band_$copies"]
        set net  [odb::dbNet_create $block "clknet_band_$copies"]
        $net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $net
        foreach input $inputs {
            $input disconnect
            $input connect $net
        }
        $copy setLocation [expr {$sum / [llength $inputs]}] [expr {$band_top + 1000}]
        $copy setPlacementStatus PLACED
        puts "clkbuf_band_$copies copies [$driver getName] for [llength $inputs] leaves"
        incr copies
    }
    puts "$copies parent buffers copied north of the SRAM band"
}

# Leaves far from their registers
# The tree builder can leave a leaf buffer far from the registers it drives:
# in the bank, a walk-unit branch behind a clock gate had its BUFx24 21 to
# 24 um east of its twelve registers, and their clock pins saw 130 ps of slew
# at the typical corner against a limit of 60 (atc_bank-route-7). A leaf
# buffer that drives register clock pins only (and the tree builder's dummy
# loads, which move with it), and stands more than
# ATC_LEAF_REACH um (Manhattan) from their centre, moves to that centre; its
# single input wire then carries the distance, driven by the stronger parent.
# A move into the SRAM band is made only where the parent can reach it.
# In the bank all seven leaves of that gate stood 12 to 31 um from their
# registers after the tree, each with one dummy inverter on its net.
set leaf_reach [expr {[info exists ::env(ATC_LEAF_REACH)] ? $::env(ATC_LEAF_REACH) : 15.0}]
set dbu [$block getDbUnitsPerMicron]
set moved_leaves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set input  [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} {
        continue
    }
    set net [$output getNet]
    set parent [$input getNet]
    if {$net eq "NULL" || $parent eq "NULL" || [$parent getFirstOutput] eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    set other 0
    set dummies {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        if {[string match clkload* [[$load getInst] getName]]} {
            # A dummy load of the tree builder, which moves with the buffer
            lappend dummies [$load getInst]
        } elseif {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
            lassign [pin_location $load] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr sinks
        } else {
            incr other
        }
    }
    if {$sinks == 0 || $other > 0} {
        continue
    }
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    lassign [pin_location $output] x y
    set distance [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
    if {$distance <= $leaf_reach} {
        continue
    }
    lassign [pin_location [$parent getFirstOutput]] parent_x parent_y
    if {$centre_y < $band_top && [gap_of $centre_x $spans] < 0} {
        puts [format "%s: %.1f um from its %d registers, whose centre is over an SRAM; not moved" \
            [$inst getName] $distance $sinks]
        continue
    }
    if {![reachable_xy $parent_x $parent_y $centre_x $centre_y $band_top $spans]} {
        puts [format "%s: %.1f um from its %d registers, whose centre its parent cannot reach; not moved" \
            [$inst getName] $distance $sinks]
        continue
    }
    foreach cell [concat [list $inst] $dummies] {
        set cell_master [$cell getMaster]
        $cell setLocation [expr {$centre_x - [$cell_master getWidth] / 2}] \
            [expr {$centre_y - [$cell_master getHeight] / 2}]
        $cell setPlacementStatus PLACED
    }
    puts [format "%s: moved %.1f um to the centre of its %d registers" [$inst getName] $distance $sinks]
    incr moved_leaves
}
puts "$moved_leaves leaf buffers moved to their registers"

# Leaf buffers of each tree
proc leaf_buffers {block} {
    # Clock root name -> {leaf x y} of every buffer that drives registers alone
    set leaves [dict create]
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            continue
        }
        set sinks 0
        set other 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
                incr sinks
            } else {
                incr other
            }
        }
        if {$sinks == 0 || $other > 0} {
            continue
        }
        set root [tree_root $net]
        if {$root ne ""} {
            dict lappend leaves $root [concat [list [$driver getInst]] [pin_location $driver]]
        }
    }
    return $leaves
}

proc nearest_leaf {leaves root_name x y} {
    set best ""
    set best_distance 0
    if {![dict exists $leaves $root_name]} {
        return ""
    }
    foreach candidate [dict get $leaves $root_name] {
        lassign $candidate leaf driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# Channel branches
# The registers taken off in clock_tree_pre.tcl hang on a buffer at their
# channel's mouth, which drives leaves of up to twelve registers each, in
# order of height down the channel. The mouth buffer is driven from the net
# two levels above the nearest leaf of the tree, so that the channel's
# registers stand at the depth of the others.
set leaves [leaf_buffers $block]
set mouth_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set channel_leaf_size 12
set channel 0
if {[info exists ::detached_channels]} {
    dict for {key pins} $::detached_channels {
        lassign $key root_name gap
        set sum 0
        foreach pin $pins {
            set sum [expr {$sum + [lindex [pin_location $pin] 0]}]
        }
        set mouth_x [expr {$sum / [llength $pins]}]
        set mouth_y [expr {$band_top + 1000}]
        set source [$block findNet $root_name]
        set leaf [nearest_leaf $leaves $root_name $mouth_x $mouth_y]
        if {$leaf ne ""} {
            set source [[$leaf findITerm A] getNet]
            set driver [[$source getFirstOutput] getInst]
            if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                set source [[$driver findITerm A] getNet]
            }
        }
        set mouth [odb::dbInst_create $block $mouth_master "clkbuf_channel_$channel"]
        set trunk [odb::dbNet_create $block "clknet_channel_$channel"]
        $trunk setSigType CLOCK
        [$mouth findITerm A] connect $source
        [$mouth findITerm Y] connect $trunk
        $mouth setLocation [expr {$mouth_x - [$mouth_master getWidth] / 2}] $mouth_y
        $mouth setPlacementStatus PLACED

        set ordered {}
        foreach pin $pins {
            lassign [pin_location $pin] x y
            lappend ordered [list $y $x $pin]
        }
        set ordered [lsort -integer -decreasing -index 0 $ordered]
        set count 0
        for {set first 0} {$first < [llength $ordered]} {incr first $channel_leaf_size} {
            set group [lrange $ordered $first [expr {$first + $channel_leaf_size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach item $group {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 0]}]
            }
            set name "clkbuf_channel_${channel}_leaf_$count"
            set buffer [odb::dbInst_create $block $master $name]
            set net    [odb::dbNet_create $block "clknet_channel_${channel}_leaf_$count"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $trunk
            [$buffer findITerm Y] connect $net
            foreach item $group {
                [lindex $item 2] connect $net
            }
            $buffer setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
                [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr count
        }
        puts "clkbuf_channel_$channel: [llength $pins] registers of $root_name in channel $gap, $count leaves, driven from [$source getName]"
        incr channel
    }
}

set leaves [leaf_buffers $block]
set index 0
foreach detached $::detached_clock_pins {
    lassign $detached iterm root_name
    lassign [pin_location $iterm] x y
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

    set best [nearest_leaf $leaves $root_name $x $y]
    if {$best eq ""} {
        $iterm connect [$block findNet $root_name]
        puts "No leaf of $root_name for $pin_name; left on the root"
        continue
    }

    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set net    [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    puts "$pin_name on clkbuf_macro_$index, beside [$best getName] of [$parent getName]"
    incr index
}
detailed_placement

# Timing with the tree
# The port budgets follow the tree, so the SDC is read again once it exists.
set ::clock_tree_built 1
read_sdc $::env(ATC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Cells ahead of clock pins
# Puts the given cells in a chain between pins on one net and that net, at
# the location given, named PREFIX_N (clkbuf_) and their nets
# clknet_PREFIX_N from N = INDEX on; the pins move to the chain's end.
# Returns the next free index.
proc insert_ahead {pins masters prefix index location} {
    set block [ord::get_db_block]
    set input [[lindex $pins 0] getNet]
    foreach master $masters {
        set cell [odb::dbInst_create $block $master "clkbuf_${prefix}_$index"]
        set net  [odb::dbNet_create $block "clknet_${prefix}_$index"]
        $net setSigType CLOCK
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $net
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        set input $net
        incr index
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $input
    }
    return $index
}

# Gated branches
# The tree builder balances each clock gate's input against the free
# registers, so the registers behind a gate, a buffer level or two further
# down, are clocked earlier than the free ones (up to 25 ps on the mean in the
# bank at the fast corner). Each gate gets tree buffers ahead of its clock pin to take up the
# difference of the mean arrivals, measured at the fast corner.
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival ne "" && $arrival < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc branch_sinks {net} {
    # Names of the registers under a net, through tree buffers only
    set sinks {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name]} {
            # A dummy load of the tree builder is a buffer whose output is open
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set sinks [concat $sinks [branch_sinks $output]]
            }
        } elseif {[string match *DF* $name] && [[$load getMTerm] getName] eq "CLK"} {
            lappend sinks [$inst getName]
        }
    }
    return $sinks
}

set clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match *DF* [get_property [$pin instance] ref_name]]} {
        dict set clock_pins [[sta::sta_to_db_pin $pin] getInst] $pin
    }
}

# The channel branches are balanced as gates are
proc clock_input {inst} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm A]
    }
    return $input
}

set gates {}
set gated [dict create]
foreach inst [$block getInsts] {
    set output ""
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set output GCLK
    } elseif {[regexp {^clkbuf_channel_[0-9]+$} [$inst getName]]} {
        set output Y
    }
    if {$output ne ""} {
        set pins {}
        foreach name [branch_sinks [[$inst findITerm $output] getNet]] {
            lappend pins [dict get $clock_pins [$block findInst $name]]
            dict set gated [$block findInst $name] 1
        }
        if {[llength $pins]} {
            lappend gates [list $inst $pins]
        }
    }
}
# Free registers are grouped by the clock port at the root of their tree, so
# that a gate is measured against the free registers of its own clock (the
# top's mgmt_clk registers, 300 ps earlier at the slow corner, had pulled the
# mean of clk down).
set free_pins {}
set gated_pins {}
set free_by_root [dict create]
dict for {inst pin} $clock_pins {
    if {[dict exists $gated $inst]} {
        lappend gated_pins $pin
    } else {
        lappend free_pins $pin
        dict lappend free_by_root [tree_root [[$inst findITerm CLK] getNet]] $pin
    }
}
set free_mean [dict create]
dict for {root pins} $free_by_root {
    dict set free_mean $root [mean_arrival $pins]
    puts [format "Free registers of %s: %d at %.1f ps" $root [llength $pins] [dict get $free_mean $root]]
}
# A level that balances its branches itself (ATC_BALANCE_TCL) skips this step
set step_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set step_delay 15.0
set added 0
set balanced_gates [expr {[info exists ::env(ATC_BALANCE_TCL)] ? {} : $gates}]
foreach gate $balanced_gates {
    lassign $gate inst sinks
    set root [tree_root [[clock_input $inst] getNet]]
    if {![dict exists $free_mean $root]} {
        puts "[$inst getName]: no free registers on $root; not balanced"
        continue
    }
    set shortfall [expr {[dict get $free_mean $root] - [mean_arrival $sinks]}]
    set steps [expr {int(round($shortfall / $step_delay))}]
    if {$steps > 0} {
        set added [insert_ahead [list [clock_input $inst]] [lrepeat $steps $step_master] gate $added \
            [$inst getLocation]]
    }
    puts [format "%s: gated registers %.1f ps ahead, %d buffers" [$inst getName] $shortfall $steps]
}
detailed_placement
estimate_parasitics -placement
puts [format "Free registers at %.1f ps, gated at %.1f ps" [mean_arrival $free_pins] [mean_arrival $gated_pins]]

# Free branches
# A gate is a leaf of the register tree, so the registers behind it stand a
# gate and its branch (two or three buffer levels) after the free registers:
# at the top, 84 ps at the fast corner on the mean (atc_top-cts-2), and the
# hold repair after the tree then faced 9,805 endpoints, most of them gated
# registers fed from free ones. Each leaf buffer that clocks free registers
# alone, on a tree that also has gates, gets delay cells ahead of its input
# to take up the difference of the mean arrivals at the fast corner: hold
# cells of about 30 ps, then one BUFx4 that restores the edge. A level asks
# for it with ATC_FREE_BRANCHES = 1; the bank's tree, balanced by the builder
# against its gates, had free and gated registers within 3 ps on the mean.
set free_leaves 0
set free_cells 0
if {[info exists ::env(ATC_FREE_BRANCHES)] && $::env(ATC_FREE_BRANCHES)} {
    set coarse_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    set fine_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set coarse_delay 30.0
    set fine_delay   17.0
    set gated_by_root [dict create]
    foreach gate $gates {
        lassign $gate inst sinks
        dict lappend gated_by_root [tree_root [[clock_input $inst] getNet]] {*}$sinks
    }
    set free_plan {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] || [$inst findITerm Y] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pins {}
        set other 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set sink [$load getInst]
            if {[string match clkload* [$sink getName]]} {
                # A dummy load of the tree builder, whose output is open
                continue
            }
            if {[dict exists $clock_pins $sink] && ![dict exists $gated $sink]} {
                lappend pins [dict get $clock_pins $sink]
            } else {
                incr other
            }
        }
        set root [tree_root $net]
        if {![llength $pins] || ![dict exists $gated_by_root $root]} {
            continue
        }
        set shortfall [expr {[mean_arrival [dict get $gated_by_root $root]] - [mean_arrival $pins]}]
        if {$shortfall >= $fine_delay} {
            lappend free_plan [list $inst $shortfall $other $pins]
        }
    }
    # A leaf that also clocks gates keeps them on time: its free registers
    # alone move to a net of their own behind the delay cells and a BUFx12.
    # Left on such leaves, free registers stood 175 ps before the delayed
    # ones, on paths between them (atc_top-route-5).
    set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set split_delay 30.0
    set split_leaves 0
    foreach item $free_plan {
        lassign $item inst shortfall other pins
        if {$other == 0} {
            set coarse [expr {int(round(($shortfall - $fine_delay) / $coarse_delay))}]
            set free_cells [insert_ahead [list [$inst findITerm A]] \
                [concat [lrepeat $coarse $coarse_master] [list $fine_master]] free $free_cells \
                [$inst getLocation]]
        } else {
            set coarse [expr {max(0, int(round(($shortfall - $split_delay) / $coarse_delay)))}]
            set free_cells [insert_ahead [lmap pin $pins {sta::sta_to_db_pin $pin}] \
                [concat [lrepeat $coarse $coarse_master] [list $split_master]] free $free_cells \
                [$inst getLocation]]
            incr split_leaves
        }
        incr free_leaves
    }
    puts "$split_leaves of them clock gates too; their free registers were split off"
    if {$free_leaves} {
        detailed_placement
        estimate_parasitics -placement
    }
}
puts "$free_leaves leaf buffers of free registers delayed with $free_cells cells"
puts [format "Free registers at %.1f ps, gated at %.1f ps" [mean_arrival $free_pins] [mean_arrival $gated_pins]]
dict for {root pins} $free_by_root {
    puts [format "Free registers of %s: %d at %.1f ps" $root [llength $pins] [mean_arrival $pins]]
}

# Level's own balancing
if {[info exists ::env(ATC_BALANCE_TCL)]} {
    source $::env(ATC_BALANCE_TCL)
}

# Repair
# The SRAM inputs need 50 ps of hold, which took two to four buffers each.
# The kit's hold cells give that delay in one, so they are freed for hold
# repair (the platform bars every *xp* cell).
# A level may leave both repairs to later stages (ATC_CTS_REPAIR = 0)
if {![info exists ::env(ATC_CTS_REPAIR)] || $::env(ATC_CTS_REPAIR)} {
    repair_timing_helper -setup
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing_helper -hold
}
# A level with thousands of hold misses mends them in bulk first
# (flow/common/hold_bulk.tcl, ATC_BULK_HOLD = 1)
if {[info exists ::env(ATC_BULK_HOLD)] && $::env(ATC_BULK_HOLD)} {
    source [file join [file dirname [info script]] hold_bulk.tcl]
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    puts "Bulk hold: [atc_bulk_hold hold_cts HB4xp67_ASAP7_75t_R $::env(HOLD_SLACK_MARGIN) 20 4] cells"
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
