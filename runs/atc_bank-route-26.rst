atc_bank-route-26: channel branches after the tree, and a clock-pin stage
==========================================================================

The bank of the RTL of commit 1152fd9 was built by ``make bank-views`` from
its tree stage on (commit 63b1345: registers in the channels between SRAMs
taken off the clock before the tree and hung on branches of their own after
it), at 8 threads. It routed clean. Sign-off of the threshold swaps' result
failed on setup, slew and port skew, and the clock-pin stage was then given
a list of registers, repeaters for the nets over the slew limit, a buffer
after the clock gates that drive channel branches, a second pass on its own
extraction and a last round of threshold swaps.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Tree                                 1,335 registers in 8 channel branches
                                     (1 to 386 each); free registers at
                                     159.1 ps at FF, the data channel's
                                     branch 23.8 ps after them; 913 hold
                                     cells; setup +0.7 ps, hold +6.0 ps
Global route                         0 overflow; setup -291.4 ps before
                                     repair, -53.4 ps after; hold +6.0 ps
Detailed route                       0 violations (717 s)
Routed extraction                    setup -40.4 ps, hold -5.5 ps, 119
                                     slew misses
ECO round 1, extracted               setup -109.7 ps, hold +6.8 ps, 42
                                     slew misses
Threshold swaps                      110 cells to SLVT; every signal net
                                     routed again, 0 violations
Sign-off of the swaps' result        setup -30.7 ps at SS (3 endpoints),
                                     hold passes; 40 pins over the slew
                                     limit (548 ps against 320 ps); port
                                     skew 60.6 ps (16 of 328 port
                                     registers over 50 ps); every other
                                     check passes, drc, lvs, equivalence,
                                     bench, gate-level simulation,
                                     coverage and drop among them
Clock-pin stage, pass 1              44 port registers moved, 4 gate
                                     buffers, 8 slew repeaters; 210 cells,
                                     0 violations; extracted setup -12.1
                                     ps, hold -28.8 ps, 1 slew miss
Clock-pin stage, pass 2              149 hold cells; extracted setup
                                     -13.0 ps, hold +6.1 ps, 1 slew miss
==================================== =====================================

The flow's own lines::

    ECO round 1, extracted: setup -109.7 ps, hold 6.8 ps, 42 slew and 0 capacitance misses
    Clock move: u_compare.u_s2_gate.u_icg drives 3 loads through clkbuf_gate_drive_1
    Slew repeater 0: 6 loads of net6443 at (123.0, 86.2) um
    Clock move extracted: setup -13.0 ps, hold 6.1 ps, 1 slew and 0 capacitance misses

Diagnosis
---------

The ECO's round made setup worse, as in atc_bank-route-22: its repair
buffered nets between the channels and the east side of the band by
distance, and their routes then ran up to the band's top edge and down
(a BUFx16f in the translation channel drove 45.9 fF to loads 77 um away at
(125, 44) um, 548 ps of slew at their pins).

Sign-off's worst setup path launched in the tag channel behind the clock
gate ``u_compare.u_s2_gate``, which drove the branches of both channels
itself (146 ps, 294 ps of slew at SS), so its registers were clocked
221 ps after the output stage's registers that they feed. The early port
registers stood on leaves 50 to 65 ps before the tree's usual arrival. The
clock-pin stage's window of 20 ps moved them by 1 to 18 ps only, so it is
5 ps; its first attempt with repeaters stopped on EST-0104 until the
parasitics were read again after the moves.


Follow-up
---------

The threshold swaps on the second pass's result (variant ``clock_swap``)
estimated setup +1.6 ps, hold +6.1 ps and 1 slew miss, and were stopped by
the end of the working session while every signal net was routed again.
The build folder did not survive, so the flow of commit 94804f1 runs again
from synthesis (atc_bank-route-27).

Not run: the route of the last threshold swaps, the views and sign-off of
the clock-pin stage's result.
