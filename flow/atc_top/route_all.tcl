# ==============================================================================
# route_all.tcl: every signal net routed again at the detailed route
# ==============================================================================

# On the routed top, the ECO's incremental detailed route stopped on DRT-1231
# (a pin without an access point) at the scan-enable pins of registers that
# the ECO had not touched, on nets it had not rerouted. Taking off the wires
# of each such register's nets let the router reach it and stop at the next,
# and neither taking off the nets of the cells beside the new ones nor
# padding the new cells prevented it (atc_top-route-12 and copies of it).
# Before the first detailed route, the wires of every signal net therefore
# come off, and the router routes them again on their global-route guides.
# The clock nets keep their wires, so the tree's timing stands. The caller
# sets ::route_label, the prefix of the log lines.
rename detailed_route atc_stock_detailed_route

proc detailed_route {args} {
    if {![info exists ::atc_signal_wires_cleared]} {
        set cleared 0
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        set ::atc_signal_wires_cleared 1
        puts "$::route_label: wires of $cleared signal nets taken off, to be routed again on their guides"
    }
    set at [lsearch -exact $args -output_drc]
    if {$at < 0} {
        error "$::route_label: detailed_route called without -output_drc"
    }
    set report [lindex $args [expr {$at + 1}]]
    file delete -force $report
    atc_stock_detailed_route {*}$args

    # The stock route ends without an error whatever it leaves, so the count
    # of violations in its report is printed for the log and the record
    if {[file exists $report]} {
        set channel [open $report]
        set count [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        puts "$::route_label: detailed route left $count violations ([file tail $report])"
    } else {
        puts "$::route_label: detailed route wrote no report ([file tail $report])"
    }
}
