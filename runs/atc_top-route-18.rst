atc_top-route-18: the top of the repaired and retimed RTL (stopped)
===================================================================

``make top-views top-final-image`` was started at 04:40 on commit 530a706,
on the bank views of atc_bank-route-15, in the build folder that holds that
bank; the top's synthesis had run at 02:48 on the RTL of 357d62d, which
every later commit keeps. The flow runs at 8 threads and its ECO and swaps
at 12. This record gives the stages that had ended when it was written;
the ECO was running, and the threshold swaps, the views, the sign-off and
flat timing had not started.

Stages
------

==================================== ======== ===================================
Stage                                Time     Result
==================================== ======== ===================================
Synthesis                            3 min    74,234 cells with buffers and ties
                                              (73,982 before the repairs)
Floorplan                            1 min
Global placement                     17 min
Placement repair and legalization    2 min
Tree                                 21 min   -118.7 ps before its setup repair
                                              (411 endpoints), +1.9 ps after it;
                                              hold +6.0 ps at FF after 1 hold
                                              buffer
Global route with its repair         48 min   0 overflow; setup -25.3 ps before
                                              the repair, +20.0 ps after it (the
                                              20 ps margin); hold -10.2 ps, left
                                              to the ECO
Detailed route                       95 min   42,572, 8,760, 7,240, 242, 16, 1
                                              and 0 violations in seven
                                              iterations
Final report and GDS                 15 min
ECO, routed extraction               -        setup -11.9 ps at SS, hold -14.4
                                              ps, no slew or capacitance miss
                                              (the ECO repairs hold and slew,
                                              and the swaps setup)
ECO round 1                          about    564 cells added; every signal net
                                     95 min   routed again, 0 violations after
                                              eight iterations; extracted setup
                                              -7.8 ps, hold -5.7 ps, 3 slew
                                              misses; round 2 had started
==================================== ======== ===================================

These are the flow's figures on placement and global-route estimates.
atc_top-route-16, on the RTL before the repairs, had +3.9 ps after the tree
and +20.2 ps after the repair on the global route.

Sign-off checks of the RTL
--------------------------

The sign-off checks that read the RTL and the synthesized netlist alone ran
on this synthesis (``signoff run signoff/atc_top.toml --only
lock,design,bench,coverage,size,structure,crossings``, beside the detailed
route)::

    PASS  size         2 of 2 items passed, 32 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  bench        16 of 16 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 208 s

with 100% of lines and branches and the sixteen bench runs taking 37.9 s
together. ``structure`` and ``crossings`` read the final database, which did
not exist yet, and ended in an error; they are not results.

End of the run
--------------

The run ended with the session during its ECO's second round, so no
``eco.stamp`` was written and the swaps, views, sign-off and flat timing
never started. It was not resumed: commit 9ef9b2d changes the bank's RTL
(next owner by arrival order, walk start and fills), so both levels are
laid out again from that RTL on, and this run's figures stand for the RTL
of 530a706 only.
