# ==============================================================================
# eco.tcl: the top's ECO, with padding around its new cells
# ==============================================================================

# On the routed top, the ECO's detailed route stopped on DRT-1231 at the
# scan-enable pins of unchanged registers, again after their nets' wires
# had been taken off (atc_top-route-12 and a copy of it). The ECO's new and
# resized cells are the only ones left unlocked at its legalization, so
# they are given two sites of padding on each side there, which keeps them
# from abutting a register whose pins the router must reach. The padding is
# taken off again after each legalization, so fill closes the gaps.
rename detailed_placement atc_stock_detailed_placement

proc detailed_placement {args} {
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
            lappend padded $inst
            dpl::set_padding_inst $inst 2 2
        }
    }
    atc_stock_detailed_placement {*}$args
    foreach inst $padded {
        dpl::set_padding_inst $inst 0 0
    }
    puts "ECO: [llength $padded] cells legalized with two sites of padding"
}

source [file join [file dirname [info script]] ../common/eco.tcl]
