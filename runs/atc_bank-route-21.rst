atc_bank-route-21: placement density 0.48, a tree buffer driven across the SRAMs
================================================================================

The bank of commit 1152fd9 was built by ``make bank-views`` from its
synthesis on, at 8 threads. It routed globally without overflow, and its
hold repair at the global route stopped making progress. The run was
stopped by hand in that repair.

What changed
------------

Commit 1152fd9 brought back the oldest-first pick of the ATS builder
(atc_bank-route-19) and lowered the placement density from 0.55 to 0.48
(atc_bank-route-20).

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Synthesis                            9,842.7 um2 with the macros
Global placement                     density target 0.491 after the
                                     routability inflation
Tree, placement estimates            setup +1.8 ps, hold +1.4 ps
Global route                         0 overflow (M2 44.7%, M3 53.4%, M4
                                     30.1%, M5 26.8% of the derated tracks)
Setup repair at the global route     +0.9 ps (426 endpoints, 43 buffers)
Hold repair at the global route      313 endpoints, from -122.4 ps; after
                                     300 iterations still -82.5 ps on
                                     ``u_compare.s2_older_waits``: stopped
==================================== =====================================

Diagnosis
---------

A global route of the tree's database (4 threads, outside the flow) and
the fast corner's hold paths on its parasitics showed the capture clock of
``u_compare.s2_older_waits`` 218 ps after the launch clock of its data::

    91.35  224.66 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    26.95  251.61 ^ clkbuf_3_4_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
   160.12  411.73 ^ clkbuf_5_16__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
   ...
  -126.34   slack (VIOLATED)

``clkbuf_5_16__f_clk_regs`` stood at (91.6, 30.2) um, in the channel
between the translation SRAMs, and its parent ``clkbuf_3_4_0_clk_regs`` at
(114.2, 45.4) um, east of them. The level routes east and west on M2 and
M4, which the SRAMs block, so the parent's wire went round the SRAMs'
north end. At a density of 0.55 the south ends of the channels held no
cells, and the tree had only leaves there, which the clock tree stage
already gives a parent copy north of the band. The stage now does so for
every tree buffer (commit 1d2d950), which made six copies in the next run
(atc_bank-route-22).
