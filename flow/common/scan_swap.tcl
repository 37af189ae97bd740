# ==============================================================================
# scan_swap.tcl: replace plain flops by scan flops
# ==============================================================================

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold, with its scan enable on the scan_en port. The master cannot be
# swapped in place because the pin lists differ, so the flop is rebuilt under
# its own name. Flops with an asynchronous reset have no scan twin and stay
# as they are, out of the chains. Scan inputs are left open for stitching.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

    set name [$inst getName]
    set clock_net  [[$inst findITerm CLK] getNet]
    set data_net   [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} [list CLK $clock_net D $data_net QN $output_net SE $scan_enable] {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"
