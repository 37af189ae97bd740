atc_top-diag-2: the clock gate that the tree stage left unclocked
===================================================================

On atc_top-route-15 the clock gate
``g_link[1].u_inval_engine.u_fifo.g_entry[1].u_gate.u_icg`` had no net on
its CLK pin from the tree stage on, and its 19 registers had no clock. That
one open pin failed sign-off's structure, crossings, equiv, rtl, gatesim and
constrained checks, scan shift of chain 16 and the layout check.

Where the pin was lost
----------------------

The tree stage was replayed in a scratch OpenROAD session through the
flow's ``run`` target on ``3_place.odb`` of atc_top-route-15, with the
flow's settings: the stage's first hook (flow/atc_top/clock_tree_pre.tcl),
``repair_clock_inverters`` and ``clock_tree_synthesis`` with the stage's
arguments, and a count of the clock gates with no net on CLK after each
step. The replay took 47 s and gave::

    ICGCHECK before_pre: 0 open: ; target CLK on clk
    ICGCHECK after_pre: 0 open: ; target CLK on clknet_col0_gates
    ICGCHECK after_inverters: 0 open: ; target CLK on clknet_col0_gates
    ICGCHECK after_cts: 1 open: {g_link\[1\].u_inval_engine.u_fifo.g_entry\[1\].u_gate.u_icg}; target CLK on NULL

The hook hangs the gate, with the 100 other gates of column 0, on the
branch ``clknet_col0_gates``. The tree builder clustered all 101 sinks
("Number of sinks covered: 101") and built eight leaves, but its fanout
distribution (8, 10, 10, 14, 14, 14, 15 and 21) adds up to 106 pins on the
leaves, and its report of the net gives "Sinks 106" for 101 gates and 6
dummy loads. Counted on the database, the leaves drive 100 gates. The tree
builder therefore dropped the pin while it wrote the tree, without a
message. No two clock pins of the design share a location, so the loss is
not a collision of sink positions. The release of the tree builder on this
machine was not read further; atc_top-route-13, with the same RTL and no
fanout limit, lost no pin.

What the stage does now (commit e98723c)
----------------------------------------

- The stage's first hook records every sink of the 236 nets that it hands to
  the tree builder (21,335 pins).
- The hook after the tree (flow/atc_top/clock_tree_post.tcl, with
  flow/atc_top/clock_pins.tcl) hangs each recorded sink that has no net on
  the leaf of its own net's tree whose driver stands nearest, before the
  branch balance measures the branches, and says so in the log.
- The hook then checks that every clock pin of a register, clock gate,
  partition or SRAM, and every recorded sink, is on a net, and stops the
  stage if one is not. It checks again at the end of the stage.

The replay with the new procedures, on the same database, gave::

    EXPECTED FAIL: clock_pins (bad input): ... {g_link\[1\].u_inval_engine.u_fifo.g_entry\[1\].u_gate.u_icg/CLK}
    clock_pins: the tree builder left g_link\[1\].u_inval_engine.u_fifo.g_entry\[1\].u_gate.u_icg/CLK open; hung on clknet_3_3__leaf_clknet_col0_gates, whose driver stands 10.3 um away
    Open sinks hung on their trees: 1
    clock_pins (after reconnect): all 42678 clock pins are on a net

The first line is the check failing on the tree builder's output; the last
is the same check passing once the pin is hung on its leaf. The figure of
pins counts the recorded sinks and the pins found by cell type, so most
pins count twice.

Partition inputs and the views' check arcs
------------------------------------------

Flat timing of atc_top-route-15 missed setup on the request wires into bank
4 by 54.5 ps. The bank's views were written again with the bank's derates
(0.95 and 1.05 on cells and nets) in their constraints: the three Liberty
files came out byte for byte the same as without them, so
``write_timing_model`` does not carry the derates into the arcs, and the
top's setup check at a partition pin leaves out the early derate of the
bank's capture clock and the late derate of its data path. The views'
constraints were left as they were. Instead, the top's setup repairs after
the tree and on the global route give the partitions' clock pins a setup
uncertainty of 50 ps in place of the clock's 30 for the repair alone. In a
scratch session on ``4_cts.odb`` of atc_top-route-15 that moved the worst
request pin from -8.2 ps to -28.2 ps, and back to -8.2 ps once unset.
