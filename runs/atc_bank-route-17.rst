atc_bank-route-17: the commit target one-hot, hold cells in bulk
=================================================================

The bank of commit 7680048 was built by ``make bank-views`` from its
synthesis on, at 8 threads, and stopped by hand in its detailed route,
because its global route missed setup by 103.2 ps.

What changed
------------

Commit 7680048 registers the slot that an op commits to as a one-hot
vector at the read stage (the -39.1 ps commit decode of atc_bank-route-16)
and sets ``ATC_BULK_HOLD`` for the bank, so that every hold miss at global
route gets hold cells by path (``flow/common/hold_bulk.tcl``) instead of the
resizer's repair.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Synthesis                            30,447 cells
Tree, placement estimates            setup +18.4 ps, hold +5.2 ps
Global route, setup repair           -4.4 ps (``repair_timing``, 262 s)
Global route, bulk hold cells        235 endpoints below 6 ps, worst
                                     -79.7 ps; 269 cells in three passes
Global route, at the end             setup -103.2 ps (TNS -559.9 ps),
                                     hold -38.4 ps
==================================== =====================================

The flow's own lines::

    final |  4 |  366 |  132 |  5 |  47 | +0.2% |  -4.368 |  -8.0 | ... u_ats.read_slot\[2\]
    Hold pass 1: 235 endpoints below 6.0, worst -79.7; 231 inputs to delay, 0 paths limited by setup
    Hold pass 1: 231 cells added (231 in all); a cell gives 52.5 ps of hold slack and costs 125.6 of setup slack
    Bulk hold: 269 cells
    worst slack max -103.20
    worst slack min -38.39

The worst setup paths after the hold cells were the ATS builder's pick
(``u_ats.read_slot[0]`` -103.2 ps, ``u_ats.pointer[1]`` -51.7 ps) and the
output stage's tag (``u_output.new_tag[62]`` -64.2 ps), which the setup
repair had brought to -4.4 ps before. The xlat SRAM address was still
38.4 ps short of hold at FF. The bulk procedure judges setup room on
placement estimates and was built for the top's thousands of misses; on
this bank the resizer's repair is kept, and only the misses that it leaves
get cells by path (``ATC_HOLD_LEFTOVERS``, commit 58c886a).

The same build showed the bank's global placement at 56.7% utilization
(``make floorplan-check`` in CI), above the check's band of 4 points around
the 52% target. Commit 58c886a reduces the area of the arrival order and
of the commit decode (55.9%). atc_bank-route-18 is the build of that commit.
