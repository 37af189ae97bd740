# ==============================================================================
# trim.tcl: the top's last repairs, with every signal net routed again
# ==============================================================================

set ::route_label Trim
source [file join [file dirname [info script]] route_all.tcl]
source [file join [file dirname [info script]] ../common/trim.tcl]

# The worst hold slack on this pass's own extraction, at every corner loaded,
# for the passes' loop in flow/atc_top/trim.mk
set hold [sta::worst_slack_cmd min]
set channel [open [file join $::env(RESULTS_DIR) 8_trim_hold.txt] w]
puts $channel [sta::format_time $hold 3]
close $channel
puts "Trim: worst hold [sta::format_time $hold 3] ps on the pass's own extraction"
