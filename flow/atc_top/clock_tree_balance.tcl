# ==============================================================================
# clock_tree_balance.tcl: the top's clock branches delayed to one arrival
# ==============================================================================

# Sourced by flow/common/clock_tree_post.tcl once the leaves have moved and
# the SDC has been read with the tree built (ATC_BALANCE_TCL).
global balance_block
set balance_block [ord::get_db_block]

# Arrivals are compared at the slow corner with the late derate, as the
# timer gives them. A partition's registers stand its Liberty insertion
# delay (the mean of the minimum and maximum clock tree path) after its pin,
# scaled by the SDC's late cell derate.
set late_derate 1.05
set step_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# ------------------------------------------------------------------------------
# Insertion delay of the partitions
# ------------------------------------------------------------------------------
proc insertion_delay {files cell} {
    foreach file $files {
        if {[file extension $file] ne ".lib"} {
            continue
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp "cell \\(\"?$cell\"?\\)" $text]} {
            continue
        }
        set sum 0.0
        set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
                error "$file: no $type arc on the clock pin of $cell"
            }
            set sum [expr {$sum + $value}]
        }
        return [expr {$sum / 2}]
    }
    error "no Liberty view of $cell in $files"
}

set insertion [insertion_delay $::env(SLOW_LIB_FILES) atc_bank]
puts [format "Partition insertion delay at the slow corner: %.1f ps" $insertion]

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------
proc branch_ends {net} {
    # Pins that a net reaches through tree buffers alone
    set ends {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match clkload* [$inst getName]]} {
            continue
        }
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set ends [concat $ends [branch_ends [[$inst findITerm Y] getNet]]]
        } else {
            lappend ends $load
        }
    }
    return $ends
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_mean {iterms offset} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e6} {
            set sum [expr {$sum + $arrival + $offset}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# A group is a set of sinks with its roots, from the outermost to its own:
# each column's partitions, each column's free registers and each clock
# gate's registers. Free and gated registers share the column's spine branch,
# and the gates of a column its gate branch.
set groups {}
set spine_roots [dict create]
foreach inst [$balance_block getInsts] {
    if {[regexp {^clkbuf_col([0-9]+)_spine$} [$inst getName] -> column]} {
        dict set spine_roots $column [$inst findITerm A]
    }
}
foreach inst [$balance_block getInsts] {
    if {![regexp {^clkbuf_col([0-9]+)_(partitions|gates|registers)$} [$inst getName] -> column kind]} {
        continue
    }
    set root [$inst findITerm A]
    set ends [branch_ends [[$inst findITerm Y] getNet]]
    switch $kind {
        partitions {
            lappend groups [list [list $root] $ends [expr {$late_derate * $insertion}] "column $column partitions"]
        }
        registers {
            lappend groups [list [list [dict get $spine_roots $column] $root] $ends 0.0 "column $column free registers"]
        }
        gates {
            foreach gate $ends {
                set registers [branch_ends [[[$gate getInst] findITerm GCLK] getNet]]
                lappend groups [list [list [dict get $spine_roots $column] $root $gate] $registers 0.0 \
                    "gate [[$gate getInst] getName]"]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------
# Each group is delayed to the latest group's mean arrival before any delay,
# by buffers ahead of its roots: each root takes the delay that every group
# under it still needs, the outermost first, so that branches share as much
# of it as they can and paths between them see little of it apart. The first
# pass rounds down and the later ones to the nearest buffer, at the delay
# that the buffers gave where the partitions were delayed. The target stays that of the first pass: taken
# afresh, it crept up by the rounding of the latest group, 88 ps in four
# passes.
proc steps_for {need step_delay pass} {
    set ratio [expr {$need / $step_delay}]
    return [expr {$pass == 1 ? int(floor($ratio)) : int(round($ratio))}]
}

# A BUFx4 ahead of a branch buffer gave 26 ps at the slow corner, late
set step_delay 26.0
set added 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set needs {}
    set arrivals {}
    foreach group $groups {
        lappend arrivals [late_mean [lindex $group 1] [lindex $group 2]]
    }
    if {$pass == 1} {
        set target [tcl::mathfunc::max {*}[lmap value $arrivals {expr {$value eq "" ? 0 : $value}}]]
    }
    foreach arrival $arrivals {
        lappend needs [expr {$arrival eq "" ? "" : $target - $arrival}]
    }
    set plan {}
    for {set level 0} {$level < 3} {incr level} {
        set least [dict create]
        foreach group $groups need $needs {
            set root [lindex $group 0 $level]
            if {$need eq "" || $root eq ""} {
                continue
            }
            if {![dict exists $least $root] || $need < [dict get $least $root]} {
                dict set least $root $need
            }
        }
        set steps_at [dict create]
        dict for {root need} $least {
            set steps [expr {max(0, [steps_for $need $step_delay $pass])}]
            dict set steps_at $root $steps
            if {$steps > 0} {
                lappend plan [list $root $steps]
            }
        }
        set needs [lmap group $groups need $needs {
            set root [lindex $group 0 $level]
            expr {$need eq "" || $root eq "" ? $need : $need - [dict get $steps_at $root] * $step_delay}
        }]
    }
    puts [format "Balance pass %d: target %.1f ps, %d roots to delay" $pass $target [llength $plan]]
    if {![llength $plan]} {
        break
    }
    foreach item $plan {
        lassign $item root steps
        set added [insert_ahead [list $root] [lrepeat $steps $step_master] balance $added [[$root getInst] getLocation]]
    }
    detailed_placement
    estimate_parasitics -placement

    # What a buffer gave, on the partitions, whose one root has no other group
    set gain 0.0
    set samples 0
    foreach group $groups arrival $arrivals {
        set root [lindex $group 0 0]
        if {[llength [lindex $group 0]] != 1 || $arrival eq ""} {
            continue
        }
        foreach item $plan {
            if {[lindex $item 0] eq $root} {
                set now [late_mean [lindex $group 1] [lindex $group 2]]
                set gain [expr {$gain + ($now - $arrival) / [lindex $item 1]}]
                incr samples
            }
        }
    }
    if {$samples && $gain > 5.0 * $samples} {
        set step_delay [expr {$gain / $samples}]
    }
    puts [format "Balance pass %d: %d buffers in all, %.1f ps each" $pass $added $step_delay]
}

foreach group $groups {
    lassign $group roots sinks offset label
    puts [format "%-60s %5d sinks at %6.1f ps" $label [llength $sinks] [late_mean $sinks $offset]]
}
