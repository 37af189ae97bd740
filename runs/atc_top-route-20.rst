atc_top-route-20: the top of the present RTL (stopped)
======================================================

``make top-views`` ran on the RTL of commit 1152fd9 with the flow of commit
94804f1, on the bank views of the threshold swaps' result of
atc_bank-route-26, at 12 threads. It was stopped about ten minutes into the
detailed route, because the bank's clock-pin stage was to change the bank
views under it. The build folder and its logs did not survive; the figures
below are those noted from the flow's log while it ran.

==================================== =====================================
Stage                                Result
==================================== =====================================
Global placement                     324 s
Tree                                 setup +4.7 ps, hold +6.0 ps after
                                     its repair
Global route                         0 overflow; setup -50.9 ps before
                                     the repair, +20.0 ps after it (the
                                     20 ps margin); hold -13.4 ps, left to
                                     the ECO
==================================== =====================================

Not run: the detailed route after its first minutes, the ECO, the threshold
swaps, the views, sign-off and flat timing.
