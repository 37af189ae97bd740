atc_top-route-16: the top from the tree, with open sinks mended and setup repaired to a margin
=============================================================================================

The top was built again from its clock-tree stage on the placement of
atc_top-route-15 (same synthesis, floorplan and placement; same bank,
atc_bank-route-12), with ``make top-views`` at commit e98723c, at 8 threads
(12 in the ECO). The changes against atc_top-route-15:

- The tree stage hangs a sink that the tree builder leaves with no net on
  the nearest leaf of its own tree, and stops if a clock pin is left open
  (atc_top-diag-2).
- The setup repair after the tree works to a margin of 20 ps instead of
  none, and paths into the partitions to 40 ps (a setup uncertainty of 50
  ps on the partitions' clock pins for that repair alone), since the bank's
  views carry no derate in their check arcs (atc_top-diag-2).
- The global-route stage repairs setup as well, to the same margins, with
  the changed nets routed again before detailed routing.

Flow
----

=========================== ============== ======================================
Stage                       Time           Result
=========================== ============== ======================================
Clock tree and repair       17:29          the tree builder left one clock pin
                                           open again (the same gate), which the
                                           stage hung on a leaf 11.5 um away;
                                           2,072 hold cells in bulk; setup
                                           repair on 444 endpoints (12 buffers
                                           removed, 160 cells resized, 81
                                           buffers added); setup +3.9 ps and
                                           hold -3.0 ps on placement estimates
Global route                30:03          no overflow; before the repair setup
                                           -11.9 ps, hold -12.6 ps; repair on
                                           161 endpoints (8 buffers removed,
                                           105 cells resized, 44 buffers
                                           added); after it setup +20.2 ps
Detailed route              1:06:07        41,332, 8,203, 6,502, 286, 16, 1, 1,
                                           0 violations
Final report and GDS        13:08          on the flow's extraction: setup
                                           -26.6 ps, hold -18.1 ps, 6 slew pins
ECO (12 threads)            about 85 min   372 hold cells; every signal net
                            with its final routed again: 48,324, 5,746, 3,758,
                            report         199, 5, 1, 1, 0 violations; antenna
                                           route clean; extracted setup -17.9
                                           ps, hold -3.9 ps, 4 slew pins
Views                       5              three corners, one session each
=========================== ============== ======================================

Against atc_top-route-15 (global route -55.7 ps, extraction -51.8 ps, after
the ECO -52.9 ps), the repair margins took setup on the global route from
-55.7 to -11.9 ps before the new repair there, and to -17.9 ps on the
extraction after the ECO.

The gap between the global route's +20.2 ps and the extraction's -26.6 ps
is new: on atc_top-route-15 the two stood within 4 ps. The worst path on the
extraction (read in a scratch session on ``6_final.odb`` with
``6_final.spef``) runs from ``u_fill_arbiter.fil_data[65]`` to bank 3's
``fil_data[65]`` through ten buffers across the spine, with wire delays of
20 to 60 ps between them and slews of 109 to 183 ps at their inputs. The
next runs from ``g_link[3].u_link_queue.u_fifo.front[0]`` to
``g_link[3].u_link_queue.output_data[31]``, whose capture clock stands 100
ps before its launch clock (76 ps of it given back as reconvergence
pessimism). The route of the fill bus is longer after detailed routing
than the global route estimates.

Threshold swaps with a route of the swapped nets: a trial on a copy
-------------------------------------------------------------------

The swap stage, with the new detailed route of the swapped cells' nets
(commit 1f607f0), ran at 4 threads as the flow variant ``swaptrial`` on a
copy of the ECO's result, beside the sign-off, outside the flow's stages::

    Swap routed: setup -17.9 ps, hold -3.9 ps, 0 slew and 0 capacitance misses
    Swap repaired: setup 25.1 ps, hold -3.9 ps, 0 slew and 0 capacitance misses
    Swap hold round 1, 10 cells back to their masters: setup 18.3 ps, hold -3.9 ps, 0 slew and 0 capacitance misses
    [ERROR DRT-1231] Pin g_link\[2\].u_link_queue.u_fifo.g_entry\[13\].entry\[53\]$_DFF_P_/SE does not have access point
    Swap: detailed route stopped on DRT-1231; 10 wires taken off, attempt 2
    [ERROR DRT-1231] Pin g_link\[1\].u_link_queue.u_fifo.g_entry\[5\].entry\[55\]$_DFF_P_/SE does not have access point

76 cells took a faster flavour and 10 gave it back, for +18.3 ps on the
ECO's extraction. The route of their nets then stopped on DRT-1231 at the
scan-enable pins of registers that no swap touched, one register after
another, as the ECO's incremental route had done (atc_top-eco-1), and each
attempt took about ten minutes at 4 threads. The trial was stopped during
its second attempt to free the cores for the sign-off. The ECO's cure,
routing every signal net again on its guides, has since replaced the
per-pin retries in the stage (flow/atc_top/vt_swap.tcl); it has not been
run, and the stage stays off.

Sign-off
--------

The whole sign-off of the top ran in one command after the ECO's result
was copied in (``signoff run signoff/atc_top.toml -j 11 --record``, 4,873 s,
drc included), beside the swap trial and then the project's checks. A
first start of it was stopped after four minutes, when structure and equiv
failed only because their pending rows had nothing left to fail; the rows
of the checks that the open clock pin had failed were then taken out and
the run started again::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  bench        16 of 16 items passed, 175 s
    PASS  placement    4 of 4 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  crossings    7 of 7 items passed, 254 s
    PASS  grid         7 of 7 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  macros       7 of 7 items passed, 770 s
    PASS  gatesim      24 of 24 items passed, 987 s
    PASS  parasitics   3 of 3 items passed, 1081 s
    FAIL  electrical   13 of 14 items passed, 1081 s
    PASS  corners      11 of 11 items passed, 1097 s
    OPEN  slack        32 of 33 items passed, 1103 s
    PASS  power        4 of 4 items passed, 1161 s
    PASS  rtl          7 of 7 items passed, 1194 s
    PASS  mutants      2 of 2 items passed, 1566 s
    PASS  lvs          7 of 7 items passed, 1592 s
    PASS  ir           2 of 2 items passed, 2222 s
    PASS  exceptions   3 of 3 items passed, 4411 s
    PASS  constrained  19 of 19 items passed, 4413 s
    PASS  clocks       16 of 16 items passed, 4413 s
    PASS  sdc          23 of 23 items passed, 4415 s
    PASS  routing      6 of 6 items passed, 4817 s
    PASS  drc          3 of 3 items passed, 4853 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL atc_top (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

electrical failed for the same reason: its pending row, kept because the
ECO's extraction still counted 4 slew pins, had nothing left to fail
("nothing fails under the pending row atc_top:electrical: remove the
row"). With the row taken out, a run of that check alone
(``signoff run signoff/atc_top.toml -j 2 --only electrical``, 868 s) gave::

    PASS  electrical   13 of 13 items passed, 868 s

slack misses setup at SS in func by 17.9 ps on 6 of 44,283 endpoints
(-0.046 ns in all), all from ``u_fill_arbiter.fil_data`` into banks 3 and
7; hold is met at every corner (+0.1 ps at FF). Port skew is 27.7 ps, power
453.9 mW with workload activity (419.0 mW in the eight banks), static drop
1.51%.

Project checks
--------------

============================ ======= ==================================================
Check                        Result  Figure
============================ ======= ==================================================
``make layout-check``        PASS    bank (SLVT 11.4%) and top (SLVT 11.6%); every
                                     top chain on one clock
``make scan-shift``          PASS    bank 2 of 2 chains, top 20 of 20 (7 min 55 s)
``make xcheck-gate``         PASS    both reset orders, 987 s
``make flat-timing``         FAIL    setup -36.6 ps at SS in func on 20 endpoints:
                                     the fill bus into banks 3 (-36.6 ps) and 7
                                     (-26.0 ps) and the request bus into bank 4
                                     (-8.2 ps); SS shift, FF func and FF shift pass;
                                     hold +22.7 ps at SS and +1.5 ps at FF; no
                                     unclocked register; 21 min at 4 threads
``make ir-split``            PASS    2.37% (bank 0.86%, top 1.51%) against 3%
============================ ======= ==================================================

Against atc_top-route-15, flat timing gained 17.9 ps (from -54.5 ps) and
lost its 19 unclocked registers, and the top's own return path, -52.9 ps
there, now meets setup. The gap of 18.7 ps between the top's sign-off and
flat timing on the same fill path is the derate that the bank's views leave
out of their setup arcs (atc_top-diag-2); the margin that the repairs gave
those paths was spent by the detailed route.

The bus-plan tables (doc/generated) were written again from this run with
``make bus-plan TOP_RUN=atc_top-route-16 BANK_RUN=atc_bank-route-12``.
