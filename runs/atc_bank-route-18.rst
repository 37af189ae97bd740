atc_bank-route-18: the bank of both repair rounds, to its ECO
==============================================================

The bank of commit 58c886a was built by ``make bank-views`` from its
synthesis on, at 8 threads, in the build folder of the runs before it. It
placed, built its tree, routed globally and in detail, and ran its first
ECO round. The second ECO round stopped with an error, so the swaps, views
and sign-off did not run.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Synthesis                            9,751.6 um2 with the macros
Global placement                     55.9% utilization (cells 4,190 um2)
Tree, placement estimates            setup +9.0 ps, hold -1.6 ps
Global route                         0 overflow; setup -18.5 ps, hold
                                     +4.5 ps after repair; the resizer left
                                     no hold miss, so no cell by path
Detailed route                       0 violations after 8 iterations
                                     (1,672 s)
Routed extraction                    setup -24.8 ps, hold 0.0 ps, 69 slew
                                     misses
ECO round 1, extracted               setup -21.7 ps, hold +4.4 ps, no slew
                                     or capacitance miss (170 cells,
                                     rerouted clean)
ECO round 2                          stopped: RSZ-0074
==================================== =====================================

The global route's two failing endpoints were the ATS builder's pick
(``u_ats.read_slot[2]`` -18.5 ps and ``read_slot[1]`` -15.1 ps, from
``u_slots.slot_owner[40]``), whose capture clock came 142 ps before the
launch clock at SS.

The flow's own lines::

    ECO routed: setup -24.8 ps, hold 0.0 ps, 69 slew and 0 capacitance misses
    ECO round 1, extracted: setup -21.7 ps, hold 4.4 ps, 0 slew and 0 capacitance misses
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_31772_/Y' and net '_10769_' at grid (127395, 77235): found route to 1 pins, expected 3
    Error: eco.tcl, 385 RSZ-0074

Diagnosis
---------

The error came from round 2's setup repair (``repair_timing -setup``) on a
net of the ATS builder's critical path (``_31772_``, an AOI22 on the path
above). The incremental global route held a route to one of the net's three
pins. Round 1 had rerouted every net whose pins changed, so the global route
that round 2 reads did not follow that net's new pins. The ECO's setup
repair needs the global routes of the nets that the previous round's
detailed route changed (a destroy and global route of those nets ahead of
the repair, or each round from a fresh incremental route). That mend and a
new ECO run of this database are the next step; the database of the
detailed route and its extraction stand in the build folder.

Picture
-------

``runs/atc_bank-route-18.png`` shows the detailed-routed database ahead
of the ECO (``6_final.odb``), drawn by ``flow/common/layout_image.tcl``
with ``IMAGE_ROUTING=1`` as ``make top-final-image`` draws the top.
