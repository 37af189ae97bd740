# ==============================================================================
# sram_clock_detach.tcl: take the SRAM clock pins off the clock before CTS
# ==============================================================================

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers on every SRAM input. Their
# clock pins are disconnected here and hung on the register tree afterwards.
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
