atc_scan-stitch-1: chain ends tested against the reset tree and the synchronizers
==================================================================================

The routed runs atc_bank-route-8 and atc_top-route-10 showed two faults in
the tests that the scan stitcher uses to choose the last flop of a chain.
The four-state check of the final netlists found ``scan_out[0]`` unknown
after reset, because bank chain 0 ended on ``u_compare.s1_payload[91]``. The
reset test took any register whose name carried a Yosys synchronous clear
(``$_SDFF_PP0_``), and this one is cleared by ``issue_lookup`` from the
datapath. The crossings check of the top's sign-off failed because chain 18
ended on ``u_reg_core.u_request_sync.stage1``. The first-stage test followed
D back through single-input cells only, and the stage's synchronous reset
puts a NOR2 there. In the flow the test could not have worked in any case,
since the hook is sourced inside a procedure and the test read the clock
table as a global variable.

The tests are now in flow/common/scan_ends.tcl (commit 3e0c6ec). The reset
nets are found from the reset ports (``SCAN_RESET_PORTS``) and from the
stages of the reset synchronizers, and are carried through buffers,
inverters, reset pipeline registers and gates whose other inputs are
constant. A register may end a chain only if its clock reaches a port
through buffers and inverters and the reset nets, at their asserted
values, force its data input over at most three gates. Synchronizer stages
are recognized by the register names of ``atc_sync`` and
``atc_reset_sync`` in the flat netlist, and none may end a chain. After
stitching, each ``scan_out`` port is traced back to its flop, and the stage
stops with FLW-914 if any end fails a test.

1. Tests on the earlier databases
---------------------------------

Both tests and the check were run in OpenROAD on the global-placed
databases of atc_bank-route-8 and atc_top-route-10 as the previous
stitcher left them. The previous tests are shown beside the new ones::

    previous: u_compare.s1_payload\[91\]$_SDFF_PP0_ reset register yes, first stage no, may end a chain
    new:      u_compare.s1_payload\[91\]$_SDFF_PP0_ known after reset no, synchronizer stage none, may not end a chain
    previous: u_compare.s1_valid$_SDFF_PN0_ reset register yes, first stage no, may end a chain
    new:      u_compare.s1_valid$_SDFF_PN0_ known after reset yes, synchronizer stage none, may end a chain
    Scan end 0: u_compare.s1_payload\[91\]$_SDFF_PP0_ is not known after reset
    Scan end 1: u_output.rsp_data\[14\]$_SDFF_PN0_ is known after reset
    [ERROR FLW-0914] Scan ends: 1 chain ends may not drive scan_out.

    previous: u_reg_core.u_request_sync.stage1$_SDFF_PN0_ reset register yes, first stage no, may end a chain
    new:      u_reg_core.u_request_sync.stage1$_SDFF_PN0_ known after reset yes, synchronizer stage stage1, may not end a chain
    previous: u_reg_mgmt.armed$_SDFFE_PN1P_ reset register yes, first stage no, may end a chain
    new:      u_reg_mgmt.armed$_SDFFE_PN1P_ known after reset yes, synchronizer stage none, may end a chain
    Scan end 18: u_reg_core.u_request_sync.stage1$_SDFF_PN0_ is synchronizer stage stage1
    [ERROR FLW-0914] Scan ends: 1 chain ends may not drive scan_out.

The reset test accepts 1,941 of the bank's 4,209 scan flops and 1,701 of
the top's 18,514. It rejects 70 and 136 that carry a Yosys synchronous
clear. Most of these are cleared from the datapath (``s1_payload``,
``s2_payload``, ``fil_data``, ``atsreq_data``). A few, such as three of the
four ``ready_q`` registers of the ingress, do have the reset, but synthesis
spread it over more than three gates. The test is conservative there, and
enough registers pass near the end of every chain.

The floorplan check (scripts/check_floorplan.tcl) had the same cell-shape
test and passed atc_top-route-10's placed database. With the wrappers'
names it reports the fault::

    MISS: chain 18 ends on u_reg_core.u_request_sync.stage1$_SDFF_PN0_, synchronizer stage stage1
    FLOORPLAN CHECK FAILED: 1 misses

2. Stitching with the new tests
-------------------------------

The bank was placed with ``make bank-gpl`` (4 threads, 2.6 minutes after a
new synthesis and floorplan), and its design check passed. For the top, the
previous stitcher's chains were taken out of atc_top-route-10's
global-placed database (the four chains' input and output buffers removed
and 18,510 scan inputs opened), and the hook ran through the flow's own call (``source_step_tcl
POST GLOBAL_PLACE``) with the top's settings. The previous stitcher, run
on the same database, gave the chains of atc_top-route-10 exactly, so the
input matched the flow's. The log lines of the new runs::

    Scan stitch: 28 reset nets
    Scan chain 0 on clk: 2106 flops, ends at u_compare.s2_upgrade\[2\]$_SDFF_PN0_
    Scan chain 1 on clk: 2103 flops, ends at reset_n$_DFF_P_
    Scan end 0: u_compare.s2_upgrade\[2\]$_SDFF_PN0_ is known after reset
    Scan end 1: reset_n$_DFF_P_ is known after reset

    Scan stitch: 139 reset nets
    Scan chain 16 on clk: 6143 flops, ends at u_reg_core.core_rdata\[21\]$_SDFFE_PN0P_
    Scan chain 17 on clk: 6143 flops, ends at u_reg_core.core_rdata\[19\]$_SDFFE_PN0P_
    Scan chain 18 on clk: 6140 flops, ends at u_reset_tree.g_bank\[6\].bank_copy_n$_DFF_P_
    Scan chain 19 on mgmt_clk: 88 flops, ends at u_reg_mgmt.armed$_SDFFE_PN1P_

The chain ends before and after are listed in the following table. Chain
lengths are unchanged at the top and move by one flop in the bank.

===== ===== ======================================== ==========================================
Level Chain Previous end (flops)                     New end (flops)
===== ===== ======================================== ==========================================
bank  0     u_compare.s1_payload[91] (2,105)         u_compare.s2_upgrade[2] (2,106)
bank  1     u_output.rsp_data[14] (2,104)            reset_n (2,103)
top   16    u_reg_core.core_rdata[21] (6,143)        u_reg_core.core_rdata[21] (6,143)
top   17    u_reg_core.core_rdata[19] (6,143)        u_reg_core.core_rdata[19] (6,143)
top   18    u_reg_core.u_request_sync.stage1 (6,140) u_reset_tree.g_bank[6].bank_copy_n (6,140)
top   19    u_reg_mgmt.armed (88)                    u_reg_mgmt.armed (88)
===== ===== ======================================== ==========================================

3. Other checks
---------------

``make floorplan-check`` placed the bank in full with the new stitcher (4
threads) and passed, with both chains traced from ``scan_in`` to
``scan_out``. ``scripts/xcheck.sh selftest`` passed. It reads the RTL only,
so it does not see the chains.

Neither level was routed or signed off with the new chains, so the
four-state check of the final netlists, the scan shift simulation and the
crossings check of the top's sign-off have not seen them. The rows
``atc_top:crossings`` and ``xcheck-gate`` of the pending list stand until
they do. The top's new stitch was run on a database from which the chains
had been removed, not in a full top placement.
