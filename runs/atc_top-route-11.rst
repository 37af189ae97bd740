atc_top-route-11: return columns and the designed clock tree to global route
=============================================================================

Three top runs went from the taller spine's floorplan through the designed
clock tree (feed, spine trunk, column taps and branch balance, atc_top-cts-7)
to global routing, each in a scratch folder at 4 threads, runs A and B with
the bank views of atc_bank-route-8 and run C with those of atc_bank-route-9. Timing after the tree is on placement estimates, and on
global routing with the clock nets' own routes. The runs differ in the RTL
and in where the return columns stand.

=========== ========================= ================================
Run         RTL                       Columns
=========== ========================= ================================
A           return columns (b966eda)  left to the placer
B           with stations (9733dd1)   in regions (regions.tcl, f4ebff9)
C           with stations (9733dd1)   left to the placer
=========== ========================= ================================

The table gives the figures of each run.

=============================== ============ ============ ============
Figure                          A            B            C
=============================== ============ ============ ============
Setup WNS after the tree, SS    -276.1 ps    -851.9 ps    -204.9 ps
Hold WNS after the tree, FF     +6.0 ps      +6.0 ps      -3.7 ps
Hold cells after the tree       1,866        1,608        2,229
Global route overflow           0            stopped      0
Global route time               20.1 min     (over 7      22.8 min
                                             extra iter.)
Setup, global route, SS         -323.7 ps    -            -237.2 ps
Hold, global route, FF          -10.0 ps     -            -9.8 ps
=============================== ============ ============ ============

Run C's clock arrivals on the global route, 10th, 50th and 90th percentile
(the flow's own timing line)::

    Clock nets first, clock routes replaced: earliest arrivals 440.9/446.6/452.6 ps;
    latest arrivals 775.9/784.5/796.3 ps; worst setup -237.2 ps, worst hold -9.8 ps

The spread from the 10th to the 90th percentile is 11.7 ps at the fast
corner and 20.4 ps at the slow, against 74 ps at the fast corner in
atc_top-route-10, and the hold cells fell from 8,133 to 2,229.

Global routing ends with no overflow with the return columns, where
atc_top-route-10 ended 79 gcells over after 30 extra iterations and about 100
minutes. Run C's congestion report::

    M2             1557125        428232           27.50%             0 /  0 /  0
    M4             1769550        541104           30.58%             0 /  0 /  0
    M6             2328378        353361           15.18%             0 /  0 /  0
    Total         14132834       1868163           13.22%             0 /  0 /  0

Diagnosis
---------

The worst paths of every run are the return arbitration. Run A's worst
path after the tree runs from column 0's head status (``nonempty``) through a
link queue's rotating pick and the OR of the four links' grants to the
clock gate of an entry of column 2's return buffer, 20 cells and 1,024 ps of
data path. Its launch register was clocked 881.8 ps after the port and the
clock gate 636.8 ps, since a clock gate stands a gate and a branch ahead of
its registers::

    881.8  881.8   clock network delay (propagated)
    ...
   1906.0   data arrival time
    636.8 1636.8   clock network delay (propagated)
   -299.3   slack (VIOLATED)

In run B the columns stand at their partitions, and the same loop spans the
spine twice: from ``in_valid`` of column 0's return buffer to a link
queue's ``after_last`` it missed by 840.7 ps. The regions are therefore
dropped (commit of this record), and the columns are left to the placer, as
in run C. The stations of run C took the worst slack from -276.1 to
-204.9 ps by taking the word's crossing out of the grant cycle. What remains
is the arbitration loop itself (status, pick, grant, pop in one cycle),
which the specification's section 11.1 now names as the top's critical path.

Detailed routing
----------------

Run C's global route was routed in detail with no iteration bound, at 8
threads. It converged in seven iterations and 49 minutes, with no antenna
violation::

    [INFO DRT-0199]   Number of violations = 40591.
    [INFO DRT-0199]   Number of violations = 7847.
    [INFO DRT-0199]   Number of violations = 6554.
    [INFO DRT-0199]   Number of violations = 247.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

atc_top-route-10 had left 30,294 violations after two iterations, and
atc_top-route-7 114,635 after three. The flow then filled, wrote the final
database and the GDS (the flow's own drop estimate: 1.90%). The routed
picture is ``runs/atc_top-route.png``. The flow's bound of two iterations is
lifted (flow/atc_top/config.mk).

Sign-off
--------

Run C's final database, GDS and synthesized netlist were copied into the
build folder and signed off with every check that does not compare the RTL
(``signoff run --only`` without bench, coverage, mutants, gatesim, equiv,
rtl and record): the RTL had moved on by one fix of the INJECT register's
read-back after this netlist was synthesized. DRC ran in a run of its own.
The bank's views and sign-off run are those of atc_bank-route-9::

    FAIL  crossings    7 of 8 items passed
        fail pending/*: nothing fails under the pending row atc_top:crossings: remove the row
    FAIL  routing      6 of 7 items passed
        fail pending/*: nothing fails under the pending row atc_top:routing: remove the row
    FAIL  lvs          7 of 8 items passed
        fail pending/*: nothing fails under the pending row atc_top:lvs: remove the row
    FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row atc_top:clocks: remove the row
    OPEN  slack        26 of 33 items passed
        fail setup/func/SS: -0.25609 ns (at least 0), g_column[0].u_column/g_row[1].u_return.g_entry[0].stored[74]$_DFF_P_/QN
        to g_column[3].u_column/g_row[0].u_return.g_entry[5].u_gate.u_icg/ENA; 4487 of 43682 endpoints miss, by 460.4 ns in all
        fail output_setup/func/SS: -0.11551 ns (at least 0), u_reset_tree.west_port_q$_DFF_PN0_/QN to xreq_valid[0]
        fail hold/func/FF: -0.0055 ns (at least 0), ...u_return.in_data[52]$_DFF_P_/QN to ...g_entry[0].up_two[52]$_DFF_P_/D
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 97 pins over; worst _65191_/A 1.81 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL atc_top (not signed off): 14 passed; failed: crossings, routing, lvs, clocks, goals;
    open: slack, electrical, levels

Crossings, routing, LVS and clocks now pass, and their pending rows, which
had made them fail, are removed. The following table compares the top's
sign-off figures.

=============================== ================== ==================
Figure                          atc_top-route-10   atc_top-route-11
=============================== ================== ==================
Detailed-route violations       30,294 (stopped)   0
Shorts (LVS)                    893                0
Setup WNS at SS (endpoints)     -462.4 ps (8,989)  -256.1 ps (4,487)
Setup TNS at SS                 -1,383 ns          -460.4 ns
Hold WNS, SS / FF               -95.2 / -48.7 ps   met / -5.5 ps
Port-register skew at SS        143 ps             within 50 ps
Slew pins at SS                 1,433              97
Static drop                     1.52%              1.51%
Cells placed                    79,836             82,017
=============================== ================== ==================

The project's own checks on these databases: the layout check passes (SLVT
9.9%), the drop split passes (0.86% + 1.51% = 2.37% against 3%), and the
four-state check of the final netlists still finds scan_out[0] unknown in
both reset orders, and the scan shift passes through every chain (bank 2 of
2, top 20 of 20). Flat timing first found none of the nets of the kept
column modules that the top's SPEF names (316,504 warnings), because the
timer took the slash in g_column[c].u_column/NAME for a hierarchy divider;
it now reads copies with those names renamed (scripts/flat_timing.sh) and
gives, with the bank in its eight places::

    SS func    setup  -260.6 ps (5,239 endpoints)   hold  +1.8 ps
    SS shift   setup  +689.8 ps                     hold  +1.8 ps
    FF func    setup   +81.2 ps                     hold  -5.5 ps (21 endpoints)
    FF shift   setup  +837.0 ps                     hold  -5.5 ps (21 endpoints)

The partition budgets that flat timing does not confirm are the setup
budgets of ``req_*`` in banks 0, 4 and 5 (worst -260.6 ps) and of ``fil_*``
in banks 3 and 7 (worst -193.0 ps) at SS (doc/generated/partition_budgets.rst).
The DRC run had written 151 of 436 windows when this record was written.

Not run here: repair of setup after the tree or the global route (both
off), detailed routing of runs A and B, the checks that compare the RTL.
