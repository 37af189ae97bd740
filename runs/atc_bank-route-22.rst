atc_bank-route-22: parent copies at every level of the tree, setup lost to skew
===============================================================================

The bank of commit 1d2d950 (the RTL of 1152fd9, a placement density of
0.48, and the clock tree stage's parent copies extended from leaves to every
tree buffer) was built by ``make bank-views`` from its tree on, at 8 threads.
It routed clean and was stopped by hand in its threshold swaps, because its
ECO round had taken setup further from zero.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Tree                                 six parent copies north of the SRAM
                                     band (one of ``clkbuf_0_clk_regs``,
                                     one of ``clkbuf_3_4_0_clk_regs``);
                                     placement estimates setup +15.9 ps,
                                     hold +5.5 ps
Global route                         0 overflow; after repair setup +0.5
                                     ps, hold +1.2 ps
Detailed route                       0 violations after the stubborn-tile
                                     passes (828 s)
Routed extraction                    setup -57.7 ps, hold -9.0 ps, 139
                                     slew misses
ECO round 1, extracted               setup -120.6 ps, hold +1.8 ps, 98
                                     slew misses
==================================== =====================================

The flow's own lines::

    clkbuf_band_3 copies clkbuf_0_clk_regs for 2 tree buffers
    6 parent buffers copied north of the SRAM band
    ECO routed: setup -57.7 ps, hold -9.0 ps, 139 slew and 0 capacitance misses
    ECO round 1, extracted: setup -120.6 ps, hold 1.8 ps, 98 slew and 0 capacitance misses

Diagnosis
---------

The worst path of the routed extraction at SS (timed outside the flow on
6_final.odb and its SPEF) ran from ``u_replay.link[1]`` to
``u_replay.replay_error``. Its launch clock passed the copy of the tree's
first buffer and arrived at 411.1 ps, its capture clock at 324.3 ps::

    53.89  255.78 ^ clkbuf_band_3/Y (BUFx24_ASAP7_75t_L)
    ...
   -57.68   slack (VIOLATED)

A copy at the first levels of the tree puts one long wire ahead of a whole
branch, so the branch is clocked late against the rest. The global
route's estimate had not shown it. The density of 0.48, which brought
tree buffers into the south ends of the channels in the first place
(atc_bank-route-21), and the extended copies were both taken back at
commit cc072d7, which keeps 0.55 and lowers the global route's layer
adjustment instead.

Not run: threshold swaps, clock-pin stage, views and sign-off.
