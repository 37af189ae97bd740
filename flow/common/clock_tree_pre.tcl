# ==============================================================================
# clock_tree_pre.tcl: clock wires, SRAM clock pins and channels before CTS
# ==============================================================================

# Clock wires
# The platform models clock wires at 51 ohm/um, the resistance of the lowest
# layers. The tree is routed on M4 and M5 (MIN_CLK_ROUTING_LAYER), so it is
# sized against those layers.
set_wire_rc -clock -layers {M4 M5}

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers on every SRAM input. Their
# clock pins are taken off here and hung on the register tree afterwards.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^fake(ram|regfile)_} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} {
            lappend ::detached_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "Detached [llength $::detached_clock_pins] SRAM clock pins"

# Registers between SRAMs
# A register in a channel between two SRAMs can be reached from the north
# alone, because the level routes east and west on M2 and M4, which the SRAMs
# block. The tree builder does not know that: it put the channel registers
# of the bank into clusters with registers across an SRAM, and the tree then
# ran down one side of an SRAM and up the other, so those registers were
# clocked up to 143 ps after their neighbours at the fast corner
# (atc_bank-route-24). Given a buffer of their own at the channel's mouth,
# they formed a subtree that the builder balanced with chains of delay
# buffers, and setup missed by 546 ps (atc_bank-route-25). Their clock pins
# are therefore taken off here, like the SRAMs', and clock_tree_post.tcl
# builds each channel's branch at the depth of the leaves.
source [file join [file dirname [info script]] sram_band.tcl]

set block [ord::get_db_block]
lassign [sram_band $block] band_top spans
set ::detached_channels [dict create]
if {[llength $spans]} {
    foreach inst [$block getInsts] {
        if {![string match *DF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        lassign [pin_location $clock] x y
        set gap [gap_of $x $spans]
        if {$y >= $band_top || $gap <= 0 || $gap >= [llength $spans]} {
            continue
        }
        dict lappend ::detached_channels [list [[$clock getNet] getName] $gap] $clock
        $clock disconnect
    }
}
dict for {key pins} $::detached_channels {
    puts "Detached [llength $pins] clock pins of [lindex $key 0] in channel [lindex $key 1]"
}
