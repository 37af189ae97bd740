# ==============================================================================
# pdn.tcl: bank power grid, M1 to M5 with supply pins on M5
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
# The M5 straps run the core's full height, over the SRAMs too, and are the
# block's supply pins: the top level lands its M6 straps on them. They stop at
# the core edge, clear of the signal pins on the die edge.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------------------------
# SRAMs and register files
# ------------------------------------------------------------------------------
# Their supply pins are M4 bars across the whole macro, met by the M5 straps
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [lsort -unique $macro_masters] -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
