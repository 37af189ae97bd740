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

ECO
---

The ECO stage (``make -f mk/flow.mk eco LEVEL=top``) read the routed
database with the flow's extraction and repaired slew, setup and hold in
one round::

    ECO routed: setup -41.3 ps, hold -28.5 ps, 150 slew and 0 capacitance misses
    ECO: 310 nets over 288.0 ps on the extraction, 296 buffers swapped, 13 added
    [INFO RSZ-0094] Found 142 endpoints with setup violations.
    ECO: 575 hold cells
    ECO round 1: 937 cells added, 1133 wires removed
    [ERROR DRT-1231] Pin g_link\[1\].u_link_queue.u_fifo.g_entry\[5\].entry\[34\]$_DFF_P_/SE does not have access point
    ECO: detailed route stopped on DRT-1231; 15 wires taken off, attempt 2
    ...
    [ERROR DRT-1231] Pin g_column\[2\].u_column/g_link\[0\].slot\[67\]$_DFF_P_/SE does not have access point

Each attempt stopped at the scan-enable pin of a different register beside
the new cells, in the link queues and the column stations, after the wires
of the previous pins' nets had been taken off. The fifth and last attempt
met DRT-1231 again, and the stage was stopped there, about 60 minutes in. The first ECO run, with
the ECO script of commit 0fbd6aa, had stopped earlier on a partition's bus pin
(``g_bank[7].u_bank/fil_ats_credit[1]``), which commit 53186fb mends. The
top's ECO is therefore off again (``TOP_ECO``), and the sign-off below is
of the routed database as the flow finished it. The likely cause is that
the strong drivers (296 buffers swapped to BUFx6f) and 575 hold cells move
their neighbours in legalization under the wires that stay, so each pin
that moves under an unchanged wire loses its access; the ECO should take
the wires of every net over the moved cells off, not only those of the pins
named by the router.

Sign-off
--------

The routed database as the flow finished it was copied into the build
folder and judged by every check except drc (``signoff run
signoff/atc_top.toml --record --only ...``); drc ran in a run of its own.
The bank's views and sign-off run are those of atc_bank-route-10::

    FAIL  structure    5 of 7 items passed
        fail constant_output: 11 constant outputs not listed under [[allow]] ...: reg_rdata[16], ...
        fail unread_input: 25 unread inputs not listed under [[allow]] ...: reg_wdata[10], ...
    FAIL  macros       6 of 7 items passed
        fail lef/atc_bank: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 125 pins over; worst _65599_/A 1.8 ns (at most 0.32), _68170_/B 1.751 ns (at most 0.32)
    OPEN  slack        26 of 33 items passed
        fail setup/func/SS: -0.04127 ns (at least 0), u_issue.issue_bank[28]$_SDFF_PN0_/QN to g_bank[4].u_bank/req_lookup[13]; 13 of 44283 endpoints miss, by 0.222 ns in all
        fail hold/func/FF: -0.028498 ns (at least 0), g_column[3].u_column/g_row[1].u_return.in_data[48]$_DFF_P_/QN to g_column[3].u_column/g_row[1].u_return.g_entry[0].up_two[48]$_DFF_P_/D; 39 of 44303 endpoints miss, by 0.4725 ns in all
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row atc_top:record: remove the row
    SIGNOFF FAIL atc_top (not signed off): 23 passed; failed: structure, macros, record; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: drc

The record check failed only on its pending row, which is removed: the run
wrote the top's figures to runs/signoff.csv for the first time (workload
power 454.5 mW with the eight banks, static drop 1.51%, and ``make
ir-split`` 0.86% + 1.51% = 2.37% against 3%).

The structure check failed because the INJECT register now stores its
defined bits only, so bits [31:16] of a read come from ID alone and 25 write
data bits are read by no register. Both are the register map of the
Interface Specification, section 5.2, and are now listed under
``[[allow]]``; a run of that check alone then passed (``--only structure``,
7 of 7). The macros check failed because the bank's ECO of
atc_bank-route-10 moved its abstract's obstructions on M1 to M5 and the
threshold layers from y = 0.175 to 0.031 um after the top had been placed
and routed with the earlier abstract. LVS of the merged GDS passes, but the
top must be built again from its floorplan to close that check.

The table compares the sign-off figures with atc_top-route-11.

=============================== ================== ==================
Figure                          atc_top-route-11   atc_top-route-12
=============================== ================== ==================
Setup WNS at SS (endpoints)     -256.1 ps (4,487)  -41.3 ps (13)
Setup TNS at SS                 -460.4 ns          -0.222 ns
Hold WNS at FF (endpoints)      -5.5 ps (22)       -28.5 ps (39)
Slew pins at SS                 97                 125
Cells placed                    82,017             83,816
SLVT share (layout check)       9.9%               11.9%
=============================== ================== ==================

The project's own checks on these databases: the layout check passes, the
scan shift passes through every chain (bank 2 of 2, top 20 of 20), and the
four-state check of the final netlists fails on scan_out[0], bank chain 0,
at 30,000 and 36,000 ps, as in atc_xcheck-gate-1. Flat timing of the
routed top with the bank in all eight placements::

    SS func  setup -257.6 ps (755 endpoints), hold -15.7 ps (14)
    SS shift hold -15.7 ps (14)
    FF func  setup +154.9 ps, hold -28.5 ps (39)
    FF shift hold -28.5 ps (39)
    FAIL: 25 driven nets without full parasitics

The worst flat path runs from the issue register through bank 4's request
select and the long request wire into the bank's input hold cell, whose
delay is 561 ps at the slew that the wire brings; the bank's timing view
times that input at a sharp edge, so the top's own run reads -41.3 ps on
the same path. The 25 nets without parasitics are the unread ``reg_wdata``
ports. The fixes named by these runs are a slew limit on the partition pins
in the top's flow constraints (so that repair buffers the request wires), a
buffered ``test_mode`` (the flow leaves inputs under case analysis
unbuffered), and an ECO that takes off the wires of every net over the cells
it moves.

The drc run, in a run of its own at 4 threads, had written 170 of its 436
windows after an hour and was stopped, so it has no verdict.

Not run: the top's drc to its end, and a build of the top from its
floorplan with the abstract of atc_bank-route-10.
