atc_top-route-12: registered return grants and spare west registers, routed
============================================================================

The top was built in the main build folder from commit 2fdd0f3 (registered
return grants, a spare register behind each west output, registered ATS
picks, setup repair after the tree over every endpoint, slew repair after
global routing), at 8 threads, through synthesis, placement, the tree,
global and detailed routing and the flow's finish, against the bank views
of atc_bank-route-9. The ECO of commit 53186fb then ran on its routed
database, with the views of atc_bank-route-10 (the same netlist and timing
views; the bank's ECO had moved one clock pin and added 144 cells inside
it).

Stage by stage
--------------

The table gives the flow's own figures at each stage, at SS for setup and FF
for hold, on placement estimates after the tree and on the global route
after routing.

=================================== ====================== ==================
Figure                              atc_top-route-11 (C)   atc_top-route-12
=================================== ====================== ==================
Synthesized cells (sign-off count)  67,152                 73,982
Setup after the tree, before repair -204.9 ps              -137.1 ps (311)
Setup after the tree's repair       (no repair)            +1.2 ps
Hold after the tree                 -3.7 ps                +6.0 ps
Hold cells after the tree           2,229                  2,037
Global route overflow               0                      0
Setup, hold on the global route     -237.2, -9.8 ps        -101.1, -8.9 ps
Detailed route                      7 iterations, 49 min   9 iterations, 67 min
Violations after detailed route     0                      0
Setup, hold routed (flow's RCX)     -256.1 ps (sign-off)   -41.3, -28.5 ps
=================================== ====================== ==================

The tree's setup repair took 212 s for 311 endpoints. Detailed routing
converged 41,502, 7,846, 6,581, 283, 14, 2, 1, 1 and 0, with no antenna
violation, and ran beside the bank's ECO, which slowed its first iteration
from about 10 to 22 minutes.

On the global route, 161 endpoints missed setup at SS, in these classes::

     22   -101.1 u_issue.issue_bank[*] -> g_bank[*].u_bank/req_lookup[*]
      3    -31.8 u_issue.g_link[*].u_link.available -> g_ingress[*].u_ingress.u_window0_gate.u_icg/ENA
    131    -22.5 xreq_ready[*] -> g_link[*].u_link_queue.output_data[*]/D

The return arbitration is gone from the misses. The worst class is the
request bus into the far column's partitions: the issue register's select
bit fans out to 78 loads, the 4:1 request select of bank 4 stands near the
issue stage, and its output then crosses the spine on one wire into the
partition pin (179 ps of wire, 539 ps of slew at the pin, against a
partition setup of -161.9 ps). The partition pins carry no slew limit in
the bank's timing views, and the flow constraints set none, so neither
repair buffers that wire.

ECO and sign-off
----------------

To be completed with the ECO's log and the sign-off run.
