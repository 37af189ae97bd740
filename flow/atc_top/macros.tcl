# ==============================================================================
# macros.tcl: bank partitions in two rows around the spine
# ==============================================================================

# The bottom row stands upright with its pins on its north edge; the top row is
# mirrored about the x axis, so both rows face the spine. Channels between the
# partitions and margins to the die edge are 186 sites (10.04 um) wide, and the
# spine between the rows is 185 rows (49.95 um) tall.
set die        [[ord::get_db_block] getDieArea]
set bank       [[ord::get_db] findMaster atc_bank]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set gap        10.044
set margin     9.99
set spine      49.95

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $bank} {
        lappend banks [$inst getName]
    }
}
set banks   [lsort -dictionary $banks]
set columns [expr {[llength $banks] / 2}]

# Bank b sits in column b modulo the column count, bottom row first
set lower [expr {[ord::dbu_to_microns [$die yMin]] + $margin}]
set upper [expr {$lower + $bank_height + $spine}]
foreach name $banks {
    set index  [lsearch -exact $banks $name]
    set column [expr {$index % $columns}]
    set left   [expr {[ord::dbu_to_microns [$die xMin]] + $gap + $column * ($bank_width + $gap)}]
    if {$index < $columns} {
        place_macro -macro_name $name -orientation R0 -location [list $left $lower]
    } else {
        place_macro -macro_name $name -orientation MX -location [list $left $upper]
    }
}
