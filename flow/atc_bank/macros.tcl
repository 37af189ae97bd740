# ==============================================================================
# macros.tcl: SRAM band and waiting register files of the bank
# ==============================================================================

# The six large SRAMs stand in a band along the south edge, away from the pins:
# a mirrored pair of tag SRAMs and a mirrored pair of data stacks, each pair's
# pin edges facing a shared channel. The band stands against the west edge.
# With a margin there, the cells placed in it could reach the rest of the bank
# only through the gaps beside the register files, and global routing
# overflowed in them. The two register files stand at the west end below the
# pin edge, with their pins facing east.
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

set left   [snap $core_left $site_width]
set bottom $core_bottom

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
# Both mirrored, so that their pins face east, with a channel between them,
# 8 um below the pin edge.
set files [macro_instances fakeregfile_64x64]
set file_master [[ord::get_db] findMaster fakeregfile_64x64]
set file_width  [ord::dbu_to_microns [$file_master getWidth]]
set file_height [ord::dbu_to_microns [$file_master getHeight]]
set file_channel 15.0

set left   [snap $core_left $site_width]
set bottom [snap [expr {$core_top - 8.0 - $file_height}] $row_height]
set pin_edges {}
foreach file $files {
    place_macro -macro_name $file -orientation MY -location [list $left $bottom]
    lappend pin_edges [expr {$left + $file_width}]
    set left [snap [expr {$left + $file_width + $file_channel}] $site_width]
}

# About 150 pins leave each file's 28 um edge, more than a 2 um halo can take
# on M2 (global routing overflowed there), so 5 um beside each pin edge stay
# free of cells. The blockages are soft, so that the row-end taps beside the
# files stay legal.
set keepout 5.0
set block [ord::get_db_block]
foreach edge $pin_edges {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $edge] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu [expr {$edge + $keepout}]] [ord::microns_to_dbu [expr {$bottom + $file_height}]]]
    $blockage setSoft
}
