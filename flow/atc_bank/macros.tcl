# ==============================================================================
# macros.tcl: SRAM band and waiting register files of the bank
# ==============================================================================

# The six large SRAMs stand in a band along the south edge, away from the pins:
# a mirrored pair of tag SRAMs and a mirrored pair of data stacks, each pair's
# pin edges facing a shared channel. The pairs stand back to back in the middle,
# so both outer margins are wide enough for tapped rows. The two register files
# stand back to back below the pin edge, with their pins facing the logic.
set core [[ord::get_db_block] getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

set site_width 0.054
set row_height 0.27
set channel    22.0

proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc snap {value pitch} {
    # Next grid point at or above the value
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# ------------------------------------------------------------------------------
# SRAM band
# ------------------------------------------------------------------------------
set tags [macro_instances fakeram_256x128]
set ways [macro_instances fakeram_256x64]
set sram_width  [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set way_height  [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]

set band_width [expr {4 * $sram_width + 2 * $channel}]
set margin     [expr {(($core_right - $core_left) - $band_width) / 2}]
set left       [snap [expr {$core_left + $margin}] $site_width]
set bottom     $core_bottom

# Tag pair: word 0 mirrored, pins east; word 1 upright, pins west
place_macro -macro_name [lindex $tags 0] -orientation MY \
    -location [list $left $bottom]
set left [snap [expr {$left + $sram_width + $channel}] $site_width]
place_macro -macro_name [lindex $tags 1] -orientation R0 \
    -location [list $left $bottom]

# Data stacks: ways 0 and 1 mirrored, ways 2 and 3 upright, two SRAMs high
set left [snap [expr {$left + $sram_width}] $site_width]
set upper [snap [expr {$bottom + $way_height}] $row_height]
place_macro -macro_name [lindex $ways 0] -orientation MY -location [list $left $bottom]
place_macro -macro_name [lindex $ways 1] -orientation MY -location [list $left $upper]
set left [snap [expr {$left + $sram_width + $channel}] $site_width]
place_macro -macro_name [lindex $ways 2] -orientation R0 -location [list $left $bottom]
place_macro -macro_name [lindex $ways 3] -orientation R0 -location [list $left $upper]

# ------------------------------------------------------------------------------
# Waiting register files
# ------------------------------------------------------------------------------
# Back to back over the tag pair, 20 um in from the west edge and 8 um below
# the pin edge, so the rows around them are long enough to take taps.
set files [macro_instances fakeregfile_64x64]
set file_master [[ord::get_db] findMaster fakeregfile_64x64]
set file_width  [ord::dbu_to_microns [$file_master getWidth]]
set file_height [ord::dbu_to_microns [$file_master getHeight]]

set left   [snap [expr {$core_left + 20.0}] $site_width]
set bottom [snap [expr {$core_top - 8.0 - $file_height}] $row_height]
place_macro -macro_name [lindex $files 0] -orientation R0 -location [list $left $bottom]
set pair_left $left
set left [snap [expr {$left + $file_width}] $site_width]
place_macro -macro_name [lindex $files 1] -orientation MY -location [list $left $bottom]
set pair_right [expr {$left + $file_width}]

# About 150 pins leave each file's 28 um edge, more than a 2 um halo can take
# on M2 (global routing overflowed there), so 5 um beside each pin edge stay
# free of cells. The blockages are soft, so that the row-end taps beside the
# files stay legal.
set keepout 5.0
set block [ord::get_db_block]
foreach {x0 x1} [list [expr {$pair_left - $keepout}] $pair_left $pair_right [expr {$pair_right + $keepout}]] {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$bottom + $file_height}]]]
    $blockage setSoft
}
