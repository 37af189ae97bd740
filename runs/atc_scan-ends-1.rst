atc_scan-ends-1: chain ends that stay known after the reset is released
=========================================================================

The four-state check of the final netlists failed because bank chain 0
ended on ``u_compare.s2_upgrade[2]`` (atc_xcheck-gate-1). The stitcher's end
test in flow/common/scan_ends.tcl evaluated the register's data input with
the reset nets at their asserted values only. It therefore accepted a
register that the reset clears but that loads the way 2 syndrome of the
unwritten translation SRAM once the bank's ``reset_n`` register releases.

The flow change of this run (commits 808fa73, 591d0e9 and 1e1b351) was built
in a scratch folder on the bank of atc_bank-route-9, and was merged into the
main flow afterwards. The bank of atc_bank-route-10 and the top of
atc_top-route-12 were built with the earlier end test, so the four-state
check of their final netlists fails on bank chain 0.

The previous test is kept as ``known_in_reset``. ``find_known_registers``
then traces the cone of D of each register that passes it through any
number of gates, back to registers, reset nets and constants (tie cells and
case analysis). A register is removed when its cone reaches an SRAM output,
a port other than a reset port or an undriven net, or a register that is
not in the set. The removal is repeated until nothing changes, so the set
that remains is the greatest fixpoint of the rule. The stitcher and the
check after stitching (FLW-914) read that set (commit 808fa73). The
stitcher now also chooses the ends before it cuts the order into chains,
each chain taking the free end nearest to the last flop of its share
(commit 591d0e9). The guard FLW-911 stays where no end is left.

1. The test on earlier databases
--------------------------------

The test was run in OpenROAD through the flow's ``run`` target with the
bank's settings, on a script that reads the slow Liberty, the database and
the flow SDC, sources scan_ends.tcl and calls ``find_synchronizers``,
``find_reset_nets``, ``find_known_registers`` and ``check_scan_ends``::

    make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/atc_bank/config.mk \
        WORK_HOME=SCRATCH run RUN_SCRIPT=SCRATCH/check_ends.tcl \
        ENDS_ODB=DATABASE ENDS_SCRIPT=$PWD/flow/common/scan_ends.tcl

On the routed bank of atc_bank-route-9 the previous file accepts both ends,
and the new one rejects chain 0's end and stops::

    previous: Scan end 0: u_compare.s2_upgrade\[2\]$_SDFF_PN0_ is known after reset
    new:      Known after reset: 10
              Scan end 0: u_compare.s2_upgrade\[2\]$_SDFF_PN0_ is not known after reset
              Scan end 1: reset_n$_DFF_P_ is known after reset
              [ERROR FLW-0914] Scan ends: 1 chain ends may not drive scan_out.

The 10 registers are ``reset_n``, ``u_init.init_done`` and
``u_init.init_set[7:0]``. The same test on the routed top of
atc_top-route-11 keeps 24 registers, all in ``u_reset_tree``, 10 of them
synchronizer stages, and rejects the ends of chains 16, 17 and 19
(``g_link[1].u_ats_request.bank_credit[2]``,
``g_link[2].u_ats_request.bank_credit[1]`` and
``u_reg_mgmt.reg_rdata[17]``), whose cones reach data that the reset
does not force.

Two stitches were run on a copy of the bank's unplaced floorplan database,
where no flop is placed yet. With the first commit alone, all ten
ends fell into chain 0's share and chain 1 had none. Given ``scan_en`` as
the only reset port, no register is forced at all. Both stop on the guard::

    Scan chain 0 on clk: 2105 flops, ends at u_init.init_set\[7\]$_SDFFE_PN0N_
    [ERROR FLW-0911] Scan stitch: no flop left to end chain 1.

    Scan stitch: 0 registers known after reset
    [ERROR FLW-0911] Scan stitch: no flop left to end chain 0.

With commit 591d0e9 the first of these ends chains 0 and 1 on ``reset_n``
and ``u_init.init_done``.

2. The bank rebuilt
-------------------

The bank was built from synthesis to GDS and its ECO with ``make bank-final
FLOW_CORES=4`` in a scratch folder, on the RTL of c5262a6 and the flow of
commit 1e1b351. The tree step, routing, finishing and the ECO took 73
minutes. The stitch after global
placement::

    Scan stitch: 28 reset nets
    Scan stitch: 10 registers known after reset
    Scan chain 0 on clk: 2105 flops, ends at u_init.init_done$_SDFF_PN0_
    Scan chain 1 on clk: 2104 flops, ends at reset_n$_DFF_P_

The first attempt stopped in the tree step's hook::

    Error: cts.tcl, 90 invalid command name "NULL"
        "$net getITerms" (procedure "branch_sinks" line 4)

The walk down a clock gate's branch followed every buffer's output, and the
tree builder's dummy loads are buffers whose output is open. This placement
put one on a gated branch. The walk now skips such a buffer (commit
1e1b351), and the run went on to the ECO::

    ECO round 1, extracted: setup -40.0 ps, hold 2.2 ps, 27 slew and 0 capacitance misses
    ECO round 2, extracted: setup -25.7 ps, hold 7.4 ps, 27 slew and 0 capacitance misses
    ECO round 3, extracted: setup -32.5 ps, hold 8.1 ps, 27 slew and 0 capacitance misses

Sign-off was run on the result with ``--only slack,electrical,clocks -j 2``::

    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.032512 ns (at least 0), u_compare.s2_owner_match[2]$_SDFF_PN0_/QN
        to u_slots.slot_ready_error[33]$_SDFFE_PP0P_/D; 47 of 9084 endpoints miss, by 0.6134 ns in all
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 27 pins over; worst _27555_/A1 0.387 ns (at most 0.32)
    OPEN  clocks       8 of 10 items passed
        fail slew/func/TT: 86.937 ps (at most 60), u_slots.slot_way[40]$_SDFFE_PN0P_/CLK; 2 of 4209 pins over
    SIGNOFF PARTIAL atc_bank (not signed off): 0 passed; open: slack, clocks, electrical

The layout check (scripts/check_floorplan.tcl) passed on the routed
database with both chains traced to their ports, and the chain-end test run
as in section 1 accepts both ends.

3. Scan shift and four-state check
----------------------------------

``scripts/scan_shift.py`` shifted both chains of the new netlist in Icarus.
``scripts/xcheck.sh gate`` ran from the branch's checkout with
``BANK_NETLIST`` set to the new netlist and ``TOP_NETLIST`` to the top of
atc_top-route-11, which was built from an earlier RTL than the present one::

    SCAN SHIFT PASS: atc_bank, 2 of 2 chains pass
    gate core_first: PASS: 3984 clk cycles checked, core_first, 21 lookups answered
    gate mgmt_first: PASS: 3984 clk cycles checked, mgmt_first, 21 lookups answered
    PASS: gate in 732 s

The following table compares the bank of atc_bank-route-9 with this run.

=============================== ================== ==================
Figure                          atc_bank-route-9   atc_scan-ends-1
=============================== ================== ==================
Chain 0 end (flops)             s2_upgrade[2]      u_init.init_done
                                (2,106)            (2,105)
Chain 1 end (flops)             reset_n (2,103)    reset_n (2,104)
Four-state check, core first    FAIL 30,000 ps     PASS
Four-state check, mgmt first    FAIL 36,000 ps     PASS
Scan shift, bank                PASS               PASS
Setup WNS at SS (endpoints)     -38.9 ps (78)      -32.5 ps (47)
Setup TNS at SS                 -1.46 ns           -0.61 ns
Hold WNS at FF                  +8.0 ps            +8.1 ps
Slew pins over, SS / TT / FF    19 / 0 / 0         27 / 15 / 10
Register clock-pin slew, TT     187.9 ps on 1 pin  86.9 ps on 2 pins
Cells, cell area                24,228, 3,694 um2  24,509, 3,721 um2
=============================== ================== ==================

The timing and slew figures move with the new placement, not with the
chain ends. Slew misses at TT and FF appear where atc_bank-route-9 had none.

Not run: the top was not stitched or built again, so its chains 16, 17 and
19 still end on registers that the new test rejects, and the top's
four-state figures above rest on the chains of atc_top-route-11. The bank's
other sign-off checks (crossings, equivalence, bench, DRC, LVS and drop),
its hand-off views and flat timing were not run on this database. The
layout check traces chains and synchronizer stages but reads no Liberty, so
it does not apply the new end test.
