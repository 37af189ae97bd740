atc_bank-route-27: the bank of the present RTL, signed off
==========================================================

The bank of the RTL of commit 1152fd9 was built by ``make bank-views`` in
an empty build folder, at 8 threads, with the flow of commit 94804f1: from
synthesis through the tree, the routes, one ECO round, the threshold
swaps, the two passes of the clock-pin stage and the threshold swaps after
it, in 2 h 29 min (03:15 to 05:44). Every stage up to the clock-pin
stage's second pass gave the figures of atc_bank-route-26 to the tenth of
a ps (routed extraction -40.4 ps and -5.5 ps with 119 slew misses, ECO
round 1 -109.7 ps and +6.8 ps, clock-pin stage -13.0 ps and +6.1 ps).
Sign-off of that result failed on three items, and the last-repairs stage
of this commit (``flow/common/trim.tcl``, variant ``trim``) was written
for them and run twice; its second version passes sign-off.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Detailed route                       0 violations (16 min 17 s)
Threshold swaps after the ECO        setup -8.8 ps estimated; every signal
                                     net routed again, 0 violations
Clock-pin stage, passes 1 and 2      44 port registers moved, 4 gate
                                     buffers, 8 slew repeaters, 149 hold
                                     cells; extracted setup -13.0 ps, hold
                                     +6.1 ps, 1 slew miss
Threshold swaps after it             2 cells to SLVT (setup +1.6 ps, hold
                                     +6.1 ps estimated); every signal net
                                     routed again, 0 violations
Sign-off of that result              FAIL: setup -14.9 ps at SS (1 of
                                     10,754 endpoints, ``fil_valid`` to
                                     the fill input's clock gate); 2 data
                                     pins over the slew limit (341.3 ps
                                     and 329.1 ps against 320 ps); clock
                                     slew 67.7 ps at TT on 16 pins of one
                                     leaf (60 ps allowed); port skew and
                                     every other check pass
Last repairs, first version          hold cell moved behind the input
                                     buffer for the clock gate's enable;
                                     the leaf's BUFx12 made a BUFx24; 4
                                     repeaters; then a second pass
                                     repaired the hold that the first
                                     pass's extraction read (-19.7 ps at
                                     FF, into an SRAM's write data)
Sign-off of the first version        FAIL on clock slew alone: 67.9 ps at
                                     TT on 18 pins of the same leaf; setup
                                     +15.7 ps at SS, hold +7.3 ps at FF
Last repairs, second version         the leaf split instead: 16 of its 32
                                     registers on a copy of its buffer at
                                     (51.9, 99.4) um; 4 repeaters; pass 1
                                     extracted setup +15.0 ps, hold -21.6
                                     ps; pass 2, 3 hold cells, extracted
                                     setup +15.0 ps, hold +6.1 ps, no slew
                                     miss; 0 routing violations in each
Sign-off of the second version       SIGNOFF PASS (see below)
Layout check (bank)                  utilization 58.8% (cells 4,725 um2,
                                     macros 6,086 um2), pending under
                                     ``bank-utilization``; 2 scan chains of
                                     2,522 and 2,521 registers; SLVT 9.3%
                                     of cells; no wire above M5
==================================== =====================================

The flow's own lines::

    Trim: port budgets refer to u_output.rsp_kind[1]$_SDFF_PN0_/CLK (clk,u_output.rsp_kind[1]$_SDFF_PN0_/CLK)
    Trim routed: setup -12.4 ps, hold 5.1 ps, 2 slew and 0 capacitance misses
    Trim: u_fill_input.u_input_gate.u_icg/ENA hangs on input344 ahead of hold6904, which now drives 1 other loads
    Trim: clkbuf_leaf_10_clk_regs split, 16 of its 32 clock pins (74.3 ps at SS) on clkbuf_leaf_10_clk_regs_split at (51.9, 99.4) um
    Trim repeater 1: 4 loads of _04292_ at (34.5, 83.4) um
    Trim extracted: setup 15.0 ps, hold 6.1 ps, 0 slew and 0 capacitance misses

Diagnosis
---------

The stages after the ECO route every signal net again after their swaps
and do not look at the new wires, and they time the port budgets against
the reference register that the SDC picked when the tree was built. The
clock-pin stage's moves shifted the port registers' mean arrival, and
sign-off, which picks the register nearest the mean anew, timed the input
ports 15 ps later than the flow: the flow read +0.4 ps with its SDC and
-12.4 ps with the SDC read again. The worst of them ran from ``fil_valid``
through its hold cell (HB4xp67, 106.8 ps) and input buffer to the fill
input's clock gate, which is clocked from near the root.

Two data nets had been routed anew by the last swaps to 341.3 ps and
329.1 ps of slew at SS; the flow's extraction gives the same figures as
sign-off's to the tenth of a ps, so the stage reads them from it.

The clock-pin stage had hung 44 port registers on leaves near the tree's
median; one leaf, ``clkbuf_leaf_10_clk_regs``, then drove 32 registers
over 23 um by 27 um from its corner, and its slew came from the wire: a
BUFx24 in its place changed 67.7 ps into 67.9 ps at TT. Split in two by
distance, both halves stay under 60 ps at SS.

Sign-off
--------

``signoff run signoff/atc_bank.toml -j 3 --record --out
build/signoff/atc_bank`` on the second version's views:

SIGNOFF PASS atc_bank, 28 checks passed (frozen, antenna, rebuilt,
levels, faults and record not applicable), in 2,158 s. Setup +15.0 ps at
SS and hold +6.1 ps at FF over 21,704 timed endpoints; no data or clock
pin over its slew limit; port skew within 50 ps; 0.86% static drop on VDD
and 0.75% on VSS; 54.4 mW at the workload's activity; drc on 42 of 208
windows, lvs, equivalence, bench (15 of 15), gate-level simulation (24 of
24), coverage and mutants (survivors 4, 11 and 23 of all modules and 98,
99 and 100 of the control sample) pass. The bank's scan shift
(``scripts/scan_shift.py`` in Icarus on ``final.v``) passes 2 of 2 chains
in 97 s.

Not run on this bank: the top around it, flat timing and the drop split.
