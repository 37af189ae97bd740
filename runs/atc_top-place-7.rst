atc_top-place-7: placement density 0.50 (not kept)
==================================================

The top was synthesized and placed again (``make -o bank-views top-place``,
8 threads) with PLACE_DENSITY lowered from 0.70 to 0.50, to spread the cells
that had left 601 gcells over capacity in the western half of the spine
(atc_top-route-4). Global placement took the same area::

    [INFO GPL-1002] Placed Cell Area            13492.0917
    [INFO GPL-1003] Available Free Area         51014.2828

The cells then covered the spine up to x = 330 um and the western channels,
where at 0.70 they had stopped near x = 175 um. Timing at the slow corner with
ideal clocks (``make top-timing``, constraints/atc_top.func.sdc)::

    func   setup_wns_ps    -271.9 setup_tns_ps   -459778.1 hold_wns_ps    -17.7

against -41.3 ps and -0.40 ns at 0.70 (atc_top-place-6). The worst path runs
from a link queue's ``after_last`` through the eight-way arbitration over the
return buffers into a link queue entry, 14 cells and two long wires::

    g_link[1].u_link_queue.after_last[4]$_SDFFE_PN0P_/QN   148.4
    ...
    wire28977/Y (BUFx16f_ASAP7_75t_R)                     1055.1
    place20103/Y (BUFx6f_ASAP7_75t_L)                      1217.1
    g_link[1].u_link_queue.u_fifo.g_entry[10].entry[18]$_DFF_P_/D
    -271.9   slack (VIOLATED)

At the lower density the return buffers drift east towards their partitions,
so that stage 8 (return buffer to link queue) crosses the spine. The plan
keeps both at the west end. Failing endpoints by start and end register,
after a clock tree on this placement (the first 3 kinds)::

    1213 g_return[].u_return.ats_link[] -> g_return[].u_return.g_entry[].up_two[]
    1083 g_return[].u_return.ats_link[] -> g_link[].u_link_queue.u_fifo.g_entry[].entry[]
    1028 g_link[].u_link_queue.after_last[] -> g_link[].u_link_queue.u_fifo.g_entry[].entry[]

The density went back to 0.70.

Clock trees on this placement
-----------------------------

Three trees were built on it (4 threads each, the project's hooks without
repair), read at the slow corner with the implementation constraints. Arrivals
in ps at register clock pins:

- As configured (long clock nets repaired): free registers 642 to 722
  (10th to 90th percentile), gated 663 to 752; setup WNS -446.3 ps; 2,346
  hold endpoints.
- Buffers every 100 um in place of that repair: free 695 to 791, gated 704
  to 805; setup WNS -440.1 ps; 2,447 hold endpoints.
- Insertion delay balanced, the partitions' clock pins taken off and hung on
  the tree afterwards: free 1066 to 1338, gated 1161 to 1312; setup WNS
  -705.6 ps.

The last kind clocked every register over a microsecond after the port, with
a spread of 270 ps, and the tree builder's balancing of the clock gates'
insertion was not pursued. The hook code that took the partitions' clock
pins off and hung them on the tree at their views' insertion was taken out
of flow/common again.
