# ==============================================================================
# global_place_post.tcl: placement regions, then scan chains
# ==============================================================================

set top_flow_dir [file dirname [file normalize [info script]]]
source [file join $top_flow_dir regions.tcl]
source [file join $top_flow_dir .. common scan_stitch.tcl]
