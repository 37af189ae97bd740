atc_bank-route-19: oldest unsent owner first, global route overflowed
=====================================================================

The bank of commit a0a595b was built by ``make bank-views`` from its
synthesis on, at 8 threads, in an empty build folder on a new machine. The
flow stopped in its global route with congestion (GRT-0116).

What changed
------------

Commit a0a595b makes the ATS request builder pick a link's oldest unsent
owner in the arrival order of its slots instead of its lowest slot. Each
link's oldest owner is found from the four links' arrival-order pairs
(120 flops a link), which brings 480 nets from the slot table to the
builder besides the two 4-to-1 selections of the replay and grant logic.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Tree, placement estimates            setup +9.8 ps, hold +4.5 ps
Global route                         overflow 20 (M2 2, M4 15, M5 3) after
                                     30 extra iterations: stopped
==================================== =====================================

The congestion report placed every overflow at one column, x = 115.7 um
from y = 97 to 124 um, north-east of the translation SRAMs. Each of its
gcells held expanded arrival-order nets of the builder, for example::

    srcs: ... net:u_ats.g_oldest\[3\].older\[106\] net:u_ats.g_oldest\[3\].older\[223\]
    comment: capacity:16 usage:17 overflow:1

Follow-up
---------

The next run (atc_bank-route-20) tried a round robin from the link's last
request, which needs none of these nets. The testbench's order check later
showed that the round robin lets a later miss be asked before an earlier
one, and the oldest-first pick came back at commit 1152fd9 with a lower
placement density (atc_bank-route-21).
