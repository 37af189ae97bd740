# ==============================================================================
# clock_tree_pre.tcl: clock wire model and SRAM clock pins before CTS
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
