atc_top-route-23: the top of the present RTL with its last repairs in the flow (stopped)
=======================================================================================

``make top-views`` ran on commit 1c2f25c (the flow of 1525262, which adds
the top's last repairs after the threshold swaps), at 12 threads, on the views of
atc_bank-route-29, in the empty build folder in which that bank was
built. The floorplan started when the bank's views were written (01:27).
The bank's sign-off (-j 3) ran beside the placement, tree and global
route. The run was stopped during its ECO round to end the working
session, so the swaps and the last repairs did not run. Every stage that
ended gave the figures of atc_top-route-22, which ran the same stages on
the same RTL and bank.

==================================== ======== ==============================
Stage                                Ended    Result
==================================== ======== ==============================
Floorplan                            01:32
Placement                            01:48
Tree                                 01:59    setup -88.3 ps before its
                                              repair and +1.5 ps after it
                                              (margin 20 ps), hold +6.0 ps
                                              at FF
Global route with its repair         02:40    0 overflow; clock nets
                                              routed first: setup -24.1
                                              ps, hold -2.1 ps; +15.1 ps
                                              after the repair, hold -6.4
                                              ps left to the ECO
Detailed route                       03:35    41,031, 8,801, 7,051, 382,
                                              51, 28, 28 and 0 violations
                                              in eight iterations
Final report and GDS                 03:43
ECO, routed extraction               -        setup -20.8 ps at SS, hold
                                              -15.6 ps at FF, 1 slew miss
ECO round 1                          stopped  480 hold cells, 505 cells
                                              added in all; stopped while
                                              it routed every signal net
                                              again
==================================== ======== ==============================

The flow's own lines::

    Clock nets first, full route: earliest arrivals 378.0/383.7/400.5 ps; latest arrivals 669.5/676.4/699.2 ps; worst setup -28.3 ps, worst hold -10.5 ps
    ECO routed: setup -20.8 ps, hold -15.6 ps, 1 slew and 0 capacitance misses
    ECO: 2 clock buffers upsized
    ECO: 480 hold cells
    ECO round 1: 505 cells added, 455 wires removed

``runs/atc_top-route-23.png`` shows the routed top before the ECO
(``flow/common/layout_image.tcl`` on ``base/6_final.odb`` with
IMAGE_ROUTING=1): the spine's routing between the two rows of banks,
densest in its east half.

Not run: the ECO's route, the threshold swaps, the last repairs, the views,
sign-off, flat timing, the top's scan shift, the four-state check of the
final netlists, the layout check, the drop split and the bus plan tables.
