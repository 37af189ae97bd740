atc_bank-route-15: the bank of the retimed read stage
=====================================================

The bank of commit 357d62d was built by ``make bank-views`` from its
synthesis to its views, at 8 threads (the ECO and the swaps at the flow's
thread count), between 02:41 and 04:39, beside the testbench work. The
bank's RTL is that of 357d62d in every later commit of this record, and
the stages' digests are those of the build folder.

What changed
------------

Commits fb0315c and 357d62d take into the compare register at the read
stage what the compare stage had selected from the 64 slots: the replaying
slot as a one-hot register, its way, and the way, filled, sent, stale and
ask flags of the link's owner in the set, with a departure on ``atsreq``
or a walk start of that cycle added as the slot table adds it. Lookups and
completions have payload registers of their own. The slot table registers a
walk's filled owners and cleared ways and matches them behind the register.
The set interlock (specification section 7) is what allows each of these.
atc_bank-route-13 and atc_bank-route-14 give the paths behind them.

Flow
----

==================================== =====================================
Stage                                Result
==================================== =====================================
Tree, placement estimates            setup +31.1 ps, hold +6.1 ps
Global route                         26 endpoints below 0 (-134.0 ps) at
                                     the start of the repair, +6.0 ps
                                     after it; 0 overflow
Detailed route                       0 violations (26 min)
ECO, routed extraction               setup -10.6 ps, hold -0.2 ps, 40 slew
                                     misses
ECO round 1, extracted               setup +11.3 ps, hold +7.2 ps, 3 slew
                                     misses
ECO round 2, extracted               setup +14.3 ps, hold +8.0 ps, no slew
                                     or capacitance miss; the ECO ends
Threshold swaps                      no cell under the 10 ps margin, no
                                     swap; every signal net routed again,
                                     0 violations, the same figures
==================================== =====================================

Sign-off
--------

``make signoff-bank SIGNOFF_CORES=6`` (1,412 s) passed every check but
``record``, whose figures were those of atc_bank-route-12 before the
repairs: 24,938 synthesized cells against 21,768, 3,984.3 um2 of cells
against 3,730.6, 19,620 timed endpoints against 18,364 and 251,945 um of
wire against 242,270. The repairs and the retimings add the cells, so the
figures were recorded again (``signoff run signoff/atc_bank.toml -j 6
--record``, 1,854 s to its last check, beside the top's tree stage), and runs/signoff.csv
holds them. That run ended::

    SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures as the first. The layout check (``scripts/check_floorplan.tcl``
on the final database) passed: utilization 55.3%, 2 chains of 2,261
flops, SLVT 2,292 of 26,782 cells (8.6%), no wire above M5.

Figures of the sign-off run:

======================================= ==================================
Figure                                  Value
======================================= ==================================
Setup, SS, functional mode              +2.3 ps
Hold, FF, functional mode               +5.8 ps (SS +23.2 ps)
Clock slew, port skew                   34.6 ps, 27.2 ps
Static drop                             0.86%
Power, workload activity                52.8 mW (45.0 mW in the SRAMs)
Utilization                             55.3%
Cells placed, synthesized               26,782, 24,938
Coverage, lines and branches            100%, 100%
Mutants, all and control                26 of 30, 17 of 20
Testbench runs together                 42.7 s (the tool notes that over
                                        40 s slows gatesim and mutants)
======================================= ==================================

The mutants that survive are listed in signoff/pending
(weakness-bank-mutants). One more had survived on 357d62d, the owner's
stale flag read from the next slot index; commit 530a706 adds the case
that catches it (stale_every_slot).
