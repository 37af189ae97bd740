# ==============================================================================
# write_views.tcl: abstract and one corner's timing view of a block
# ==============================================================================

# Run through the flow's make target 'run', once for each corner: with several
# corners loaded, every view would get the slow corner's clock-to-output.
set corner    $::env(VIEW_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)

define_corners $corner
foreach lib $libraries {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed block is read with the parasitics extracted for this corner, and
# its views carry the insertion delay of its clock tree.
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
set design [[ord::get_db_block] getName]
write_timing_model -scene $corner -library_name ${design}_$corner \
    $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
