# ==============================================================================
# pdn.tcl: top-level power grid, M8 and M9 mesh down to the partitions' M5
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Mesh and standard cell grid
# ------------------------------------------------------------------------------
# M5 straps serve the top's own rows in the spine, channels and margins; the
# partitions' abstracts block M5, so the straps stop at their edges. M6 straps
# run over everything and land on the partitions' M5 straps. The cut pitches
# keep the V6 and V8 arrays at the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 32.4 -offset 8.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 32.4 -offset 8.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
define_pdn_grid -name partition -voltage_domains CORE -macro -cells atc_bank \
    -halo {1 1 1 1}
add_pdn_connect -grid partition -layers {M5 M6}
