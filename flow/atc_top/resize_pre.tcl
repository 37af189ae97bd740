# ==============================================================================
# resize_pre.tcl: test-mode port buffer ahead of the resizer
# ==============================================================================

# buffer_ports skips inputs under case analysis, so test_mode reached its 17
# loads across the die straight from the port, at up to 1.8 ns of slew
# (atc_top-route-12). The port gets a buffer here, and its case analysis is
# lifted for this step, since the resizer leaves constant nets alone. On the
# placement of atc_top-route-12 that took the slew misses from 28 to none.
set block  [ord::get_db_block]
set port   [$block findBTerm test_mode]
set input  [$port getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] test_mode_buffer]
set output [odb::dbNet_create $block test_mode_buffered]
foreach load [$input getITerms] {
    $load disconnect
    $load connect $output
}
[$buffer findITerm A] connect $input
[$buffer findITerm Y] connect $output

set box [$port getBBox]
$buffer setLocation [$box xMin] [$box yMin]
$buffer setPlacementStatus PLACED
puts "test_mode: buffer test_mode_buffer drives [llength [$output getITerms]] loads"

unset_case_analysis [get_ports test_mode]
