# ==============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ==============================================================================

# The chains to build are the scan inputs that reach nothing yet, in index
# order, with one clock each from SCAN_CHAIN_CLOCKS. The scan flops of a clock
# are ordered by the clock net at their pin (gated branches apart, from west to
# east), each group in a snake over bands of ten rows, and the order is cut
# into as many equal chains as that clock has. Chain outputs tied low in the
# RTL are driven from the last flop, which must pass the tests of
# scan_ends.tcl.
source [file join [file dirname [info script]] scan_ends.tcl]

set block        [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set band_height  2.7

# ------------------------------------------------------------------------------
# Chains and clock domains
# ------------------------------------------------------------------------------
set free_chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend free_chains $index
    }
}
set free_chains [lsort -integer $free_chains]
if {[llength $free_chains] != [llength $chain_clocks]} {
    utl::error FLW 910 "Scan stitch: [llength $free_chains] free scan inputs for [llength $chain_clocks] chains."
}

# Registers of each clock
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach cell [all_registers -clock $clock -cells] {
        set domain([[sta::sta_to_db_inst $cell] getName]) $clock_name
    }
}

find_synchronizers
puts "Scan stitch: [find_reset_nets] reset nets"
puts "Scan stitch: [find_known_registers] registers known after reset"

proc location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------------------
# Order and stitch each chain
# ------------------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach clock_name [lsort -unique $chain_clocks] {
    set chains {}
    foreach index $free_chains clock $chain_clocks {
        if {$clock eq $clock_name} {
            lappend chains $index
        }
    }

    # Flops grouped by the clock net at their pin, so that a chain leaves a
    # gated branch of the tree only once. The tree builder balances gated
    # branches against the free one coarsely, and every hop between them
    # became a hold repair.
    set groups [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match SDF* [[$inst getMaster] getName]]
            && [info exists domain($name)] && $domain($name) eq $clock_name} {
            lassign [location $inst] x y
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
        }
    }
    set ranked {}
    dict for {net members} $groups {
        set sum 0.0
        foreach member $members {
            set sum [expr {$sum + [lindex $member 1]}]
        }
        lappend ranked [list $net [expr {$sum / [llength $members]}]]
    }

    # Snake over bands of rows inside each group, alternating direction
    set flops {}
    foreach entry [lsort -real -index 1 $ranked] {
        set banded {}
        foreach member [dict get $groups [lindex $entry 0]] {
            lassign $member inst x y
            set band [expr {int($y / $band_height)}]
            set key  [expr {$band % 2 ? -$x : $x}]
            lappend banded [list $inst $band $key]
        }
        foreach member [lsort -integer -index 1 [lsort -real -index 2 $banded]] {
            lappend flops [lindex $member 0]
        }
    }
    # Few flops can end a chain (ten in the bank, all in its reset and tag
    # clear), and they often sit in one chain's share. The ends are therefore
    # chosen before the order is cut: each chain takes the free end nearest
    # to the last flop of its share, and the ends left over stay in the order.
    set slice    [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
    set tails    {}
    set position 0
    foreach index $chains {
        incr position
        set last [lindex $flops [expr {min($position * $slice, [llength $flops]) - 1}]]
        lassign [location $last] last_x last_y
        set tail ""
        foreach candidate $flops {
            if {[end_fault $candidate] ne "" || $candidate in $tails} {
                continue
            }
            lassign [location $candidate] x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$tail eq "" || $distance < $nearest} {
                set tail    $candidate
                set nearest $distance
            }
        }
        if {$tail eq ""} {
            utl::error FLW 911 "Scan stitch: no flop left to end chain $index."
        }
        lappend tails $tail
    }
    foreach tail $tails {
        set flops [lsearch -all -inline -not -exact $flops $tail]
    }
    set slice [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]

    foreach index $chains tail $tails {
        set order [lrange $flops 0 [expr {$slice - 1}]]
        set flops [lrange $flops $slice end]
        lappend order $tail

        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$index"]
            [$block findBTerm "scan_in\[$index\]"] connect $previous
        }

        # The chain input gets a buffer of its own, because the flow buffers
        # the ports before the chains exist: an unbuffered scan_in[19] missed
        # hold by 14.6 ps at FF into its first register (atc_top-route-7).
        set buffer    [odb::dbInst_create $block $buffer_master "scan_in_${index}_buffer"]
        set input_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $input_net
        lassign [[lindex $order 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous $input_net
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Drive the chain output from the tail through a new buffer. The RTL
        # tied it low: the tie, and any port buffer behind it, is removed once
        # it drives nothing else.
        set port       [$block findBTerm "scan_out\[$index\]"]
        set tied_net   [$port getNet]
        set output_net [odb::dbNet_create $block "scan_out_$index"]
        $port disconnect
        $port connect $output_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_${index}_buffer"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output_net
        lassign [$tail getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        while {$tied_net ne "NULL" && [llength [$tied_net getITerms]] <= 1
               && [llength [$tied_net getBTerms]] == 0} {
            set driver [$tied_net getFirstOutput]
            odb::dbNet_destroy $tied_net
            set tied_net "NULL"
            if {$driver ne "NULL"
                && [regexp {^(TIE|BUF)} [[[$driver getInst] getMaster] getName]]} {
                set stale [$driver getInst]
                foreach pin [$stale getITerms] {
                    if {[$pin isInputSignal]} {
                        set tied_net [$pin getNet]
                    }
                }
                odb::dbInst_destroy $stale
            }
        }

        puts "Scan chain $index on $clock_name: [llength $order] flops, ends at [$tail getName]"
    }
}

check_scan_ends
global_connect
