atc_top-route-21: the top of the present RTL on the signed-off bank (stopped)
=============================================================================

``make top-views`` ran on commit 0f5dead, at 12 threads, on the views of
atc_bank-route-27 (the bank of the present RTL, signed off). Its synthesis,
floorplan and placement had run at 03:20 to 04:05 in the same build folder
on the same RTL and the same bank abstract (the LEF of the signed-off bank
is byte for byte that of the bank's earlier stages); its tree and later
stages ran on the signed-off bank's timing views. A first start of the tree
on the views of the bank before its last repairs was stopped in its
detailed route when those views changed; its tree and global route figures
were those below to the tenth of a ps. This record was written after the
ECO, while its threshold swaps started, at the end of the working session.

==================================== ======== ==============================
Stage                                Time     Result
==================================== ======== ==============================
Global placement                     7 min
Tree                                 8 min    setup -77.9 ps before its
                                              repair, +21.3 ps after it;
                                              hold +6.0 ps at FF after 2
                                              hold buffers
Global route with its repair         19 min   0 overflow (13.2% of the
                                              resources used); setup -15.1
                                              ps before the repair, +20.2
                                              ps after it (the 20 ps
                                              margin); hold -3.3 ps, left
                                              to the ECO
Detailed route                       40 min   42,082, 8,213, 6,932, 339,
                                              30, 1, 1 and 0 violations in
                                              eight iterations
Final report and GDS                 8 min
ECO, routed extraction               -        setup -18.4 ps at SS, hold
                                              -11.6 ps at FF, 4 slew misses
ECO round 1                          about    477 cells added; every
                                     20 min   signal net routed again, 0
                                              violations; extracted setup
                                              -24.7 ps at SS, hold +5.5 ps
                                              at FF, 4 slew misses
==================================== ======== ==============================

The flow's own lines::

    Clock nets first, full route: earliest arrivals 384.5/390.1/399.9 ps; latest arrivals 677.3/684.7/700.3 ps; worst setup -28.1 ps, worst hold -6.3 ps
    ECO routed: setup -18.4 ps, hold -11.6 ps, 4 slew and 0 capacitance misses
    ECO round 1: 477 cells added, 433 wires removed
    ECO round 1, extracted: setup -24.7 ps, hold 5.5 ps, 4 slew and 0 capacitance misses

Not run: the threshold swaps (which repair the top's setup after its ECO)
and their route, the views, sign-off, flat timing, the top's scan shift, the
four-state check of the final netlists, the layout check, the drop split
and the bus plan tables.
