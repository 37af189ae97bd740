atc_bank-route-28: the signed-off bank of the present RTL, built again
======================================================================

``make bank-views`` ran in an empty build folder on commit 8fccd85 (the
flow and RTL of atc_bank-route-27; only documents had changed since), at 8
threads, from 15:34 to 19:10, beside a run of the landing checks on a
clean clone for 35 minutes of it. Every stage gave the figures of
atc_bank-route-27 to the tenth of a ps, and its abstract, timing views and
final database are those on which the top of atc_top-route-22 is built.

==================================== =====================================
Stage                                Result
==================================== =====================================
ECO round 1, extracted               setup -109.7 ps, hold +6.8 ps, 42
                                     slew misses
Threshold swaps after the ECO        setup -8.8 ps estimated; every signal
                                     net routed again
Clock-pin stage, extracted           setup -13.0 ps, hold +6.1 ps, 1 slew
                                     miss
Last repairs, pass 1                 port budgets re-referenced (-12.4 ps
                                     routed); the leaf
                                     ``clkbuf_leaf_10_clk_regs`` split, 16
                                     of 32 pins (74.3 ps at SS); 4
                                     repeaters; extracted setup +15.0 ps,
                                     hold -21.6 ps
Last repairs, pass 2                 extracted setup +15.0 ps, hold +6.1
                                     ps, no slew miss
==================================== =====================================

The abstract written from the placed bank (``write_abstract_lef
-bloat_occupied_layers`` on ``3_place.odb``) differs from the routed
bank's: the obstructions' lower edge lies at 1.057 um there and at 0.031
um after routing. The top's floorplan therefore waits for the routed bank.

Sign-off
--------

``signoff run signoff/atc_bank.toml -j 3 --out build/signoff/atc_bank``
(without --record; the run compares itself with the figures recorded for
atc_bank-route-27), beside the top's layout at 12 threads, in 4,040 s:

SIGNOFF PASS atc_bank, 29 checks passed (frozen, antenna, rebuilt, levels
and faults not applicable): setup +15.0 ps at SS, hold +6.1 ps at FF,
54.4 mW, drc, lvs, equivalence, bench (15 of 15), gate-level simulation
(24 of 24), coverage and mutants (survivors 4, 11 and 23 of all modules
and 98, 99 and 100 of the control sample, as in atc_bank-route-27) pass,
and the record check finds every figure within its bar.

Scan shift (``scripts/scan_shift.py`` in Icarus on ``final.v``): 2 of 2
chains pass, 157 s. Layout check (``scripts/check_floorplan.tcl`` on
``final.odb``): utilization 58.8% (cells 4,725 um2, macros 6,086 um2),
pending under ``bank-utilization``; chains of 2,522 and 2,521 registers;
SLVT 2,939 of 31,733 cells (9.3%); no wire or supply shape above M5.
