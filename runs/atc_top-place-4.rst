atc_top-place-4: top level on the spine timing fixes
====================================================

The top was placed again with ``make -f mk/flow.mk top-place`` (6 threads) on
commit 0747eda, whose RTL fixes the causes that atc_top-place-3 reported: the
completion port is registered before its hash, the fill pools start from the
arbiter's own flops, the west port gates come from a flop of their own, and
the link-queue FIFO keeps its fill level as a thermometer code. The bank was
rebuilt from the same commit. Placed timing was read with
``flow/common/report_placed.tcl`` and ``constraints/atc_top.func.sdc`` at the
slow corner, with OCV, uncertainty, scan flops and clock gates in and ideal
clocks.

1. Before and after
-------------------

The table compares this run with the previous placement of the top.

============================ ================ ================
Figure                       atc_top-place-3  atc_top-place-4
============================ ================ ================
Setup WNS, func              -134.9 ps        -45.1 ps
Setup TNS, func              -9.55 ns         -1.11 ns
Hold WNS, FF, ideal clocks   -1.7 ps          -0.1 ps
Cells (top's own)            65,907           66,653
SLVT share                   9.9%             10.8%
Cell area                    11,578 um2       11,794 um2
============================ ================ ================

The tool's own lines::

    func   setup_wns_ps     -45.1 setup_tns_ps     -1113.4 hold_wns_ps     -0.1
    cells 66653 buffers 9343 slvt 10.8% cell_area_um2 11793.6

2. What is left
---------------

The worst 40 endpoints are all on one kind of path, the ``xreq_ready`` input
of a link into the fill level of its link-queue FIFO::

    Startpoint: xreq_ready[3] (input port clocked by clk)
    Endpoint: g_link[3].u_link_queue.u_fifo.filled[10]$_SDFFE_PN0P_
    -45.1   slack (VIOLATED)

The west input budget leaves 450 ps for the port buffer, the wire from the
west edge and the fill-level update. The placement bar of -50 ps is met; the
path is the next candidate for an RTL change (the pop decided from a
registered copy of ``xreq_ready``, at the cost of one entry of queue depth)
or for the repair after the clock tree, which this run did not reach.

3. Not run
----------

The shift and flow-SDC reports of this database were not read, nor its
floorplan check (atc_top-place-3 passed it on the same floorplan scripts).
No clock tree, routing or DRC count exists for the top.
