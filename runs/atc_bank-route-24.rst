atc_bank-route-24: density 0.48, tree buffers moved north of the band
======================================================================

The bank of the RTL of commit 1152fd9 was built by ``make bank-views``
from its synthesis on, at 8 threads, with a placement density of 0.48, the
platform's layer adjustment of 0.25 in the global route, and a tree step
that moves a tree buffer above the leaves north of the SRAM band where its
parent cannot reach it (the settings of this record's commit, before the
channel buffers). It routed clean, and its ECO stopped on GRT-0703 in the
first round's setup repair.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Tree                                 3 buffers moved north of the band
                                     (clkbuf_2_2_0, clkbuf_2_3_0 and
                                     clkbuf_5_16__f of clk_regs), 4 parent
                                     copies for leaves; placement
                                     estimates setup +9.4 ps, hold +4.5 ps
Global route                         0 overflow; setup +0.3 ps after
                                     repair (572 endpoints); hold repair
                                     1,291 s, left u_compare.s2_older_waits
                                     at -77.8 ps; 12 cells by path; stage
                                     end setup -54.5 ps, hold -76.4 ps
Detailed route                       0 violations (956 s)
Routed extraction                    setup -83.0 ps, hold -61.1 ps, 141
                                     slew misses
ECO round 1                          stopped in setup repair
==================================== =====================================

The flow's own lines::

    clkbuf_5_16__f_clk_regs: driven across an SRAM by clkbuf_3_4_0_clk_regs; moved 56.0 um north of the band
    ECO routed: setup -83.0 ps, hold -61.1 ps, 141 slew and 0 capacitance misses
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Diagnosis
---------

The fast corner's hold path to ``u_compare.s2_older_waits`` on a global
route of the tree's database (4 threads, outside the flow) had its capture
clock 143 ps after its launch clock. The capture branch starts at the
tree's first buffer, which the tree builder put at (82.9, 64.5) um inside
the channel between the translation SRAMs, climbs to clkbuf_2_2_0 north of
the band, drops to clkbuf_3_4_0 at (114.2, 45.4) um east of the SRAMs, and
climbs again to the moved clkbuf_5_16__f at the channel's mouth, whose
leaves run down the channel::

    164.57   54.71  263.34 ^ clkbuf_5_16__f_clk_regs/A (BUFx24_ASAP7_75t_L)
    ...
    -48.13   slack (VIOLATED)

The tree builder clusters the channel's registers with registers across an
SRAM, since it sees a straight line through the SRAM. Moving buffers makes
each wire routable but leaves the branch unbalanced. The same endpoint
missed setup on the global route before repair, so the resizer could not
put delay ahead of it, and the cells by path stopped at two passes.

Follow-up
---------

The registers of each channel between two SRAMs now get a buffer of their
own at the channel's mouth before the tree is built, so that the builder
builds their branch inside the channel, and the branch is balanced as a
clock gate's branch is (atc_bank-route-25).

Not run: the ECO's later rounds, threshold swaps, clock-pin stage, views
and sign-off.
