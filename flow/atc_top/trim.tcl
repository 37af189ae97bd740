# ==============================================================================
# trim.tcl: the top's last repairs, with every signal net routed again
# ==============================================================================

set ::route_label Trim
source [file join [file dirname [info script]] route_all.tcl]
source [file join [file dirname [info script]] ../common/trim.tcl]
