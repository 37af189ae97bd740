atc_top-route-17: threshold swaps on the routed top, with every signal net routed again
======================================================================================

The stage of threshold swaps (flow/atc_top/vt_swap.tcl) ran on the ECO's
result of atc_top-route-16, through ``make top-views`` at commit 7990926
with ``TOP_VT_SWAP := 1`` (12 threads). Every stage before it kept its
digest: synthesis, floorplan and placement of release-1, the tree, route
and ECO of atc_top-route-16, and the bank of atc_bank-route-12. The
changes against the stage that atc_top-route-15 had run and taken out:

- After the swaps, the wires of every signal net come off and the router
  routes them all again on their guides, as the ECO does (commit
  de25b28). The trial in atc_top-route-16 had routed only the swapped
  cells' nets and stopped on DRT-1231 at pins that no swap touched.
- Paths into the partitions are repaired to 20 ps more than the stage's
  25 ps margin, through a setup uncertainty on the eight partition clock
  pins for the repair alone: 50 ps, the clock's 30 ps read from the SDC
  plus ``TOP_SWAP_BANK_MARGIN`` (mk/flow.mk). The bank's views carry none
  of the bank's derates in their setup arcs, and flat timing read the fill
  bus into bank 3 18.7 ps below the top's sign-off on atc_top-route-16.
  The stage stops unless the SDC gives exactly one setup uncertainty for
  ``clk``: its lines that read it, run alone in tclsh on a copy of
  ``7_eco.sdc`` without that line, stopped with "vt_swap: 0 setup
  uncertainties of clk in 7_eco.sdc, not one", and read 30.0000 on the
  stage's own copy.

Flow
----

=========================== ============== ======================================
Stage                       Time           Result
=========================== ============== ======================================
Loading, swaps, hold guard  about 12 min   on the ECO's extraction: 122
                                           endpoints below the margins; 175
                                           cells took SLVT, 10 of them got their
                                           old master back on paths with less
                                           than 2 ps of hold; setup -17.9 to
                                           +18.3 ps (with the partitions' extra
                                           20 ps), hold -3.9 ps unchanged
Detailed route of every     41:32          84,687 nets; 48,221, 5,664, 3,784,
signal net                                 187, 11, 2, 2, 0 violations
Final report and GDS        12 min         variant ``swap``
Views                       4 min          three corners, one session each
=========================== ============== ======================================

The stage's log (``build/atc_top/logs/asap7/atc_top/swap/8_swap.log``)::

    Swap routed: setup -17.9 ps, hold -3.9 ps, 0 slew and 0 capacitance misses
    Swap: setup uncertainty 50.0 ps on the partitions' clock pins (clock 30.0000 ps)
    [INFO RSZ-0094] Found 122 endpoints with setup violations.
    [INFO RSZ-0051] Resized 175 instances: 0 up, 0 up match, 0 down, 175 VT
    Swap repaired: setup 25.0 ps, hold -3.9 ps, 0 slew and 0 capacitance misses
    Swap hold round 1, 10 cells back to their masters: setup 18.3 ps, hold -3.9 ps, 0 slew and 0 capacitance misses
    Swap: no swapped cell on the paths that miss hold
    Swap: wires of 84687 signal nets taken off, to be routed again on their guides
    Swap: detailed route left 0 violations
    Swap: 165 cells took another flavour, 165 of them SLVT

The 165 swapped cells were 128 LVT and 37 RVT cells, nearly all repeaters
of the fill and request wires: 59 BUFx3, 41 BUFx2, 12 BUFx5, 8 BUFx6f, 7
BUFx10, 3 BUFx4, 17 NAND2x1, 8 OA22x2, 7 inverters. The hold guard gives a
swapped cell its old master back on any path below 2 ps of hold; the 10 it
reverted cost 6.7 ps of the repaired margin. The -3.9 ps of hold on the
flow's extraction was there before the swaps; sign-off reads hold at FF
from its own extraction (below).

The top's SLVT share rose from 11.6% to 11.8% (layout check).

Sign-off
--------

Before the run, the row ``atc_top:slack`` was taken out of
signoff/pending: a run of the timing group alone on the swapped top
(``signoff run signoff/atc_top.toml --only timing -j 6``) had passed setup
and hold, and failed slack only on that row ("nothing fails under the
pending row atc_top:slack: remove the row"). The whole sign-off then ran
in one command (``signoff run signoff/atc_top.toml -j 11 --record``,
5,416 s, drc included), beside the project's checks and the first stages
of a build of both levels from an empty build folder in another checkout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  bench        16 of 16 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  grid         7 of 7 items passed, 215 s
    PASS  crossings    7 of 7 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  macros       7 of 7 items passed, 690 s
    PASS  gatesim      24 of 24 items passed, 818 s
    PASS  power        4 of 4 items passed, 866 s
    PASS  parasitics   3 of 3 items passed, 904 s
    PASS  electrical   13 of 13 items passed, 906 s
    PASS  corners      11 of 11 items passed, 921 s
    PASS  slack        33 of 33 items passed, 925 s
    PASS  rtl          7 of 7 items passed, 964 s
    PASS  ir           2 of 2 items passed, 1590 s
    PASS  mutants      2 of 2 items passed, 1597 s
    PASS  exceptions   3 of 3 items passed, 4428 s
    PASS  clocks       16 of 16 items passed, 4429 s
    PASS  constrained  19 of 19 items passed, 4429 s
    PASS  sdc          23 of 23 items passed, 4431 s
    PASS  lvs          7 of 7 items passed, 4462 s
    PASS  drc          3 of 3 items passed, 4797 s
    PASS  routing      6 of 6 items passed, 5416 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS atc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met at every corner: +13.1 ps at SS in func (worst from the input
port ``atscpl_data[223]`` to ``g_link[1].u_inbound.in_data[111]``), +115.3
ps at TT and +165.7 ps at FF. Hold is met: +0.8 ps at FF (from
``atscpl_data[440]``), +13.9 ps at TT, +23.4 ps at SS. Port skew is 27.8 ps
at SS, 20.5 ps at TT and 16.8 ps at FF against 50 ps, and the worst clock
slew 46.5 ps at TT against 60 ps. Power is 454.0 mW with workload activity
(419.0 mW in the eight banks), static drop 1.51% (VSS), and the mutants
catch 27 of 30 and 18 of 20. The recorded figures in runs/signoff.csv are
those of this run.

Against atc_top-route-16, setup at SS went from -17.9 to +13.1 ps and hold
at FF from +0.1 to +0.8 ps; power and wire length moved by less than 0.01%.

Project checks
--------------

============================ ======= ==================================================
Check                        Result  Figure
============================ ======= ==================================================
``make layout-check``        PASS    bank (SLVT 11.4%) and top (SLVT 11.8%, 10,443 of
                                     88,363 cells); every top chain on one clock
``make scan-shift``          PASS    bank 2 of 2 chains (105 s), top 20 of 20 (388 s)
``make xcheck-gate``         PASS    both reset orders, 1,105 s
``make flat-timing``         PASS    all eight placements, SS and FF, both modes:
                                     setup +7.1 ps at SS in func (inside bank 2,
                                     ``u_walk.walk_page[18]`` to
                                     ``u_slots.release_pending[63]``), hold +2.1 ps at
                                     FF; fill bus +22.8 ps and request bus +28.3 ps
                                     at SS; every register clocked; 4 sessions of
                                     257 to 290 s at 4 threads
``make ir-split``            PASS    2.37% (bank 0.86%, top 1.51%) against 3%
============================ ======= ==================================================

Against atc_top-route-16, flat timing went from -36.6 to +7.1 ps at SS in
func: the fill bus into bank 3 from -36.6 to +22.8 ps, into bank 7 from
-26.0 to +25.2 ps, and the request bus into bank 4 from -8.2 to +29.3 ps.
The worst flat path is now inside a partition. The 20 ps that the swaps
gave paths into the partitions beyond the top's own margin covered the
18.7 ps by which flat timing reads those paths below the top's sign-off.

Every partition budget is confirmed at both corners and in both modes. The
bus-plan tables (doc/generated) were written again from this run with
``make bus-plan TOP_RUN=atc_top-route-17 BANK_RUN=atc_bank-route-12``.
The layout picture ``runs/atc_top-route.png`` is of this run's final
database.

Stage digests
-------------

The swap stage ran at commit 7990926. Commit 7838b98 then changed comments
in flow/atc_top/eco.mk and flow/atc_top/vt_swap.tcl, which the ECO and swap
stages read, so in this build folder both stages are out of date against
later commits. A ``make top-final-image`` started after that commit began
the ECO stage again; it was stopped within three minutes, before it wrote
any result, and the picture was drawn by the same script directly on
``build/atc_top/final.odb``. No database of this run was changed; the
stopped stage's log replaced the ECO log of atc_top-route-16 in the build
folder, whose figures stand in that run's record.

Repeatability
-------------

A build of both levels from an empty build folder, in a clone of commit
7838b98 with ``make signoff`` (started at 09:34 beside this run's sign-off,
and ended by the stop before the top's ECO), was compared file by file with
this run's build folder as it went:

- the bank's timing views, netlist, LEF and SDC are byte for byte the same
  as those of atc_bank-route-12; its SPEF and GDS differ only in the date
  that each carries;
- the top's placed database is byte for byte that of release-1, on which
  atc_top-route-16 was built;
- the top's database after the tree stage, after the global route with
  its setup repair, and after the detailed route (41,332, 8,203, 6,502,
  286, 16, 1, 1, 0 violations, as in atc_top-route-16) is byte for byte
  that of atc_top-route-16.

The flow's stages repeat exactly at their fixed thread counts, so those
steps of the layout of atc_top-route-17 are what one ``make signoff`` from
an empty build folder makes of these commits. The final report, the ECO
and the swaps were not compared in that build.

The margin into the partitions was passed to the stage on make's command
line as ``TOP_SWAP_BANK_MARGIN`` from mk/flow.mk in this run. It has since
moved, with the same value of 20 ps, into flow/atc_top/eco.mk as
``SWAP_BANK_MARGIN``, beside the swaps' other margins, which the swap
stage's digest already read.
