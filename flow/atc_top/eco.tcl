# ==============================================================================
# eco.tcl: the top's ECO, with every signal net routed again
# ==============================================================================

set ::route_label ECO
source [file join [file dirname [info script]] route_all.tcl]
source [file join [file dirname [info script]] ../common/eco.tcl]
