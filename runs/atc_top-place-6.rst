atc_top-place-6: reset copies kept, walk markers registered
==========================================================

The top was synthesized and placed again (``make -o bank-views top-place``,
4 threads) against the placed bank's abstract. Two changes stand between
this run and atc_top-place-4.

Synthesis had merged the reset synchronizers at each end of the spine and the
eight registered bank resets into one register each, which the placement of
atc_top-place-4 showed as one chain at x = 326 um. The canonicalize hook
``flow/common/keep_registers.tcl`` now sets ``keep`` on every cell of the
reset tree and the synchronizers; the netlist holds all 24 registers.

That synthesis, placed as it was (atc_top-place-5), missed by 104 ps, with a
total of -27.8 ns, on the walk-done markers::

    Startpoint: g_return[4].u_return.nonempty$_SDFF_PN0_
    Endpoint: g_link[2].u_inval_engine.u_fifo.filled[2]$_SDFFE_PN0P_
    -104.0   slack (VIOLATED)

The markers leave return buffers spread along the spine and, through the
walk-done decision, set the fill level of the drain queue at the west end in
the same cycle. ``rtl/top/atc_inval_engine.sv`` now registers the marker
vector first. The drain snapshot is then taken one cycle later and may count
one more response, which only delays an invalidation completion. The
testbench passes all 16 items on the change (hit latency 9 cycles, 3.671 hits
per cycle, unchanged).

1. Before and after
-------------------

The table compares the placements at the slow corner, ideal clocks.

============================ ================ ================ ================
Figure                       atc_top-place-4  atc_top-place-5  atc_top-place-6
============================ ================ ================ ================
Setup WNS, func              -45.1 ps         -104.0 ps        -41.3 ps
Setup TNS, func              -1.11 ns         -27.78 ns        -0.40 ns
Hold WNS, FF, ideal clocks   -0.1 ps          -0.2 ps          -0.3 ps
Cells (top's own)            66,653           67,063           66,701
SLVT share                   10.8%            8.7%             9.8%
============================ ================ ================ ================

2. What is left
---------------

Two kinds of path remain: ``xreq_ready`` into the fill level of the link
queue (as in atc_top-place-4) and the fill pools' ``available`` flags into one
another. Both are left to the repair after the clock tree.
