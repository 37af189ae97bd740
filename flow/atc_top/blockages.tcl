# ==============================================================================
# blockages.tcl: channels and margins kept for repeaters and port buffers
# ==============================================================================

# The plan keeps the channels between the partitions and the margins to the
# die edge for repeaters and port buffers. Without a blockage the placer put
# 5,347 cells there, 1,263 of them registers (atc_top-route-2), and the clock
# tree's region then spanned the die's height. Soft blockages over the core
# outside the spine keep global placement out; the buffers of later repairs
# may stand there. Run after the partitions are placed (POST_MACRO_PLACE_TCL).
set block [ord::get_db_block]
set core  [$block getCoreArea]
set spine_low  [$core yMin]
set spine_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
foreach {y_low y_high} [list [$core yMin] $spine_low $spine_high [$core yMax]] {
    set blockage [odb::dbBlockage_create $block [$core xMin] $y_low [$core xMax] $y_high]
    $blockage setSoft
}
puts "Soft blockages outside the spine, y [ord::dbu_to_microns $spine_low] to [ord::dbu_to_microns $spine_high] um"
