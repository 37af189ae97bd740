atc_top-place-1: first placement of the top level
=================================================

The top was taken through floorplan and placement with ``make top-place``
(8 threads), reading the placed bank's abstract and its timing views written
one corner to a session from ``constraints/atc_bank.views.sdc``. Global
placement took 9 min 52 s, resizing 2 min 34 s and detailed placement
2 min 46 s, for 66,546 of the top's own cells and 17,971 scan flops on four
chains (5,961 flops on each of the three ``clk`` chains, 88 on ``mgmt_clk``).

1. Power grid
-------------

The first floorplan stopped in the power grid::

    [WARNING PDN-0178] Remaining channel (481.5180, 24.8310) - (489.5100, 26.4690) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The top's rails reached the mesh only through M7 straps at a 21.6 um pitch, so
the 10 um channels between partitions had no strap to land on. The top now has
its own M5 straps at 5.4 um, which the partitions' abstracts (M1 to M5
blocked) confine to the spine, channels and margins; M6 still lands on the
partitions' M5 straps. The grid then built without warnings.

2. Timing
---------

Placed timing at the slow corner, with OCV, uncertainty, scan flops and clock
gates in and ideal clocks:

======= ============ ============= ==================
Mode    Setup WNS    Setup TNS     Hold WNS (FF)
======= ============ ============= ==================
func    -191.2 ps    -3,240 ps     -0.3 ps
shift   -3,122.9 ps  -9,609 ps     +0.1 ps
flow    -1,570.4 ps  -1,596,697 ps -0.3 ps
======= ============ ============= ==================

The ``func`` misses are caused by the RTL, and are reported to its authors:

- The west and east port outputs are gated by the core reset synchronizer's
  output (``assign xreq_valid = output_valid & port_rst_n``), which sits with
  the reset logic and reaches the west edge through six buffers::

      0.0 ^ u_reset_tree.u_core_sync.stage2$_DFF_PN0_/CLK
    611.2 ^ atsreq_valid[1] (out)
    -191.2   slack (VIOLATED)

  The same gate costs xreq_valid up to -188 ps, atscpl_credit -185 ps and
  lkup_ready -86 ps.
- One ``banks_ready`` register serves both ends of the die, so the fill
  arbiter's pool flags miss by up to 99 ps
  (``banks_ready`` to ``u_fill_arbiter.g_pool[3].u_fill.available``).

The ``shift`` and ``flow`` misses were caused by the constraints. The
crossing bounds were written from clock to clock, so they also bounded port
paths: in shift mode a path from ``rst_n`` (2 ns input budget, core clock)
through a reset pin to ``reg_ack`` (management clock) was held to 1 ns, and in
the flow SDC ``test_mode``, clocked on both clocks, fared the same. The bounds
now run from the registers of one clock to those of the other, and in shift
mode both resets are held inactive by case analysis, as the tester holds
them. atc_top-place-2 has the figures.

3. Not checked
--------------

Hold is not meaningful before the clock tree, and the tree was not built. No
repair of setup was run at placement (the flow repairs setup after the tree).
Routing was not run.
