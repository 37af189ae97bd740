atc_bank-route-29: the signed-off bank of the present RTL, built a third time
===========================================================================

``make bank-views`` ran in an empty build folder on commit a9dbf10 (the
flow and RTL of atc_bank-route-27 and route-28; the later commits of the
run change the top's flow and the testbench only), at 8 threads, from
22:23 to 01:27, beside a run of the landing checks on a clean clone for
30 minutes of it. Every stage gave the figures of atc_bank-route-28 to the
tenth of a ps. Its views are those on which atc_top-route-23 is built.

======================================= ========= ===========================
Stage                                   Ended     Result
======================================= ========= ===========================
Synthesis to detailed route             23:08
Final report and GDS                    23:11     ECO's routed extraction:
                                                  setup -40.4 ps, hold -5.5
                                                  ps, 119 slew misses
ECO round 1                             23:34     extracted setup -109.7 ps,
                                                  hold +6.8 ps, 42 slew
                                                  misses
Threshold swaps                         00:04     110 cells to SLVT, every
                                                  signal net routed again, 0
                                                  violations
Clock-pin stage, two passes             00:32     extracted setup -13.0 ps,
                                                  hold +6.1 ps, 1 slew miss
Threshold swaps again                   00:58     setup +1.6 ps on the
                                                  clock-pin stage's extraction
Last repairs, pass 1                    -         4 slew repeaters; extracted
                                                  setup +15.0 ps, hold -21.6
                                                  ps
Last repairs, pass 2                    01:25     extracted setup +15.0 ps,
                                                  hold +6.1 ps, no slew miss
Views                                   01:27
======================================= ========= ===========================

Sign-off
--------

``signoff run signoff/atc_bank.toml -j 3 --out build/signoff/atc_bank``
(without --record), beside the top's layout at 12 threads, in 3,205 s:
SIGNOFF PASS atc_bank, 29 checks passed (frozen, antenna, rebuilt, levels
and faults not applicable). Setup +15.0 ps at SS (+133.9 ps at TT, +190.9
ps at FF), hold +6.1 ps at FF (+14.5 ps at TT, +27.5 ps at SS), 54.4 mW,
0.86% static drop. The mutants check catches 90% of its sample and 85% of
the control sample, with the survivors of atc_bank-route-27 (4, 11 and 23
of all modules, 98, 99 and 100 of the control sample), and the record
check finds all 20 figures within their bars.

Not run on this build: the bank's scan shift and layout check, which
passed on the same layout in atc_bank-route-28.
