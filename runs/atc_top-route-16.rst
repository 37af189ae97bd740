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
routing every signal net again on its guides, is the next step for the
stage; the stage stays off.
