atc_bank-route-25: a buffer at each channel's mouth ahead of the tree
======================================================================

The bank of atc_bank-route-24 (RTL of commit 1152fd9, density 0.48) was
built again from its tree stage, at 8 threads, with a pre-tree step that
put the registers of each channel between two SRAMs, per clock net, behind
a BUFx12 of their own at the channel's mouth, and a post-tree step that
balanced those buffers as it balances clock gates. The run was stopped by
hand in the setup repair of its global route stage.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Tree                                 8 channel buffers (1 to 386
                                     registers each); free registers at
                                     259.1 ps at FF (205.0 ps in
                                     atc_bank-route-24); 1,220 hold cells
                                     at the tree stage (73 before),
                                     setup +2.9 ps, hold +5.9 ps
Global route                         setup -218.9 ps at 391 endpoints
                                     before repair; stopped at -71.6 ps
==================================== =====================================

The flow's own lines::

    clkbuf_channel_1: 386 registers of clk in channel 4
    [INFO RSZ-0032] Inserted 1220 hold buffers.
    [INFO RSZ-0094] Found 391 endpoints with setup violations.

Diagnosis
---------

The tree builder took each channel buffer for a sink with an insertion
delay of its own and balanced the root's branches with chains of delay
buffers: eight BUFx24 ahead of the register tree, six ahead of a branch
that led to a channel buffer. On a global route of the tree's database (4
threads, outside the flow) the worst path at SS launched at 560.6 ps and
was captured behind a channel buffer at 440.1 ps::

    -546.16   slack (VIOLATED)

The chains put the register tree's insertion 54 ps later at FF, so the
input ports' hold budgets, which follow the tree, cost 1,220 hold cells.

Follow-up
---------

The channel registers are taken off the clock before the tree is built, as
the SRAM clock pins are, and their branch is built after it from the net
two levels above the nearest leaf (atc_bank-route-26).

Not run: everything after the global route's setup repair.
