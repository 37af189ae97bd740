# ==============================================================================
# macros.tcl: bank partitions in two rows around the spine
# ==============================================================================

# The bottom row stands upright with its pins on its north edge; the top row is
# mirrored about the x axis, so both rows face the spine. Channels between the
# partitions and the west and east margins are 186 sites (10.04 um) wide. The
# north and south margins hold only the core's inset and eight rows for the
# south pins' buffers (ATC_MARGIN, 3.24 um), so that the spine between the rows
# is 235 rows (63.45 um) tall.
set die        [[ord::get_db_block] getDieArea]
set bank       [[ord::get_db] findMaster atc_bank]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set gap        10.044
set margin     $::env(ATC_MARGIN)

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
set upper [expr {[ord::dbu_to_microns [$die yMax]] - $margin - $bank_height}]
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
