=============================
MASHHAD-ATC Integration Notes
=============================

1. Design
=========

MASHHAD-ATC is delivered to the chip as one hard block, ``atc_top``, of
650.70 um by 322.65 um in ASAP7. It contains eight placements of the hard
partition ``atc_bank`` (150.12 um by 126.36 um), two rows of four on either
side of a 63.45 um spine of top logic. The block has one supply pair and two
clocks. Every functional port is registered inside the block, and no output
depends combinationally on an input. What is seen at the ports is given in
the MASHHAD-ATC Interface Specification, and the design itself in the
MASHHAD-ATC Specification.

The layout of release 1.0 (atc_top-route-15) must not be taken into a chip:
one clock gate of link 1's invalidation queue
(``g_link[1].u_inval_engine.u_fifo.g_entry[1].u_gate.u_icg``) has no net on
its clock pin, so 19 registers are unclocked and the gate-level bench fails
on link 1's invalidations. Its top also misses setup by 52.9 ps at SS. The
bank's layout (atc_bank-route-12) passes its sign-off.

The top built after it, atc_top-route-17 (commit 7990926, on the bank of
atc_bank-route-12), passes its sign-off: setup +13.1 ps at SS, hold +0.8 ps
at FF. Flat timing of both levels passes in all eight placements, at SS and
FF and in both modes (setup +7.1 ps, hold +2.1 ps), and so do scan shift,
the four-state check of the final netlists, the layout check and the drop
split. That layout was built in stages over several commits on one build
folder, not by one build from an empty folder; figures that come from a
layout name the run that made them.

2. Outline and Pins
===================

The outline is fixed. The core is inset 1.08 um on every side, and the
partitions stand 3.24 um from the north and south edges and about 10 um from
the east and west edges. The signal pins stand on three edges, as the table shows.
The north edge has none.

===== =============================================== ===================== =====
Edge  Ports                                           Span (um)             Layer
===== =============================================== ===================== =====
East  ``lkup_*``                                      y = 96.80 to 225.86   M6
West  ``xreq_*``, ``atsreq_*``, ``atscpl_*``          y = 0 to 322.65       M6
South ``reg_*``, ``clk``, ``rst_n``, ``mgmt_clk``,    x = 227.75 to 422.96  M7
      ``mgmt_rst_n``, ``scan_*``, ``test_mode``
===== =============================================== ===================== =====

The flow places the pins within each span, at least four tracks apart, so
their exact positions are those of the abstract of the run that is handed
over. A pin is 0.069 um deep and 0.032 um wide. The east pins face the DMA
engines, which abut the block. The west pins face the link controllers across
the die, and the south pins the register master, the clock and reset sources
and the tester.

3. Layers and Power
===================

The block routes signals on M1 to M7, and the partitions inside it on M1 to
M5. M8 and M9 carry power only. The abstract obstructs M1 to M9 over the whole
outline, so the chip routes nothing across the block and reaches it only at
its pins.

The supply nets are ``VDD`` and ``VSS``. Every cell and partition inside is
tied to them by global connection, and the block's supply pins are its M9
straps. The grid of the top level is listed below.

====== ========== =================== =========================================
Layer  Direction  Width / pitch (um)  Use
====== ========== =================== =========================================
M9     vertical   2.0 / 6.0           block supply pins over the core's height,
                                      ``VDD`` and ``VSS`` alternating 3.0 um
                                      apart
M8     horizontal 2.0 / 6.0           mesh below the pins
M7     vertical   0.544 / 10.8        everywhere
M6     horizontal 0.288 / 3.6         over each partition, onto its M5 straps
M6     horizontal 0.288 / 10.8        spine, channels and margins
M5     vertical   0.12 / 5.4          the top's own rows
====== ========== =================== =========================================

The chip's grid must land on every M9 strap. The static drop inside the block,
from the M9 straps to the cells, is held within 3% per rail, of which 2% is
the top's grid and 1% a partition's own. The chip's drop to the straps comes
on top of that.

4. Clocks and Resets
====================

The two clocks are asynchronous to each other, and both must run during a
reset. Their rates and uncertainties are given in the following table.

============= =========== =========== ======== ====================================
Clock         ``func``    ``shift``   Edge     Domain
============= =========== =========== ======== ====================================
``clk``       1.0 GHz     100 MHz     south    everything but the register port
``mgmt_clk``  250 MHz     100 MHz     south    register port and its half of the
                                               crossing
============= =========== =========== ======== ====================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks, with a
derate of 5% on cells and nets. Each clock tree is built inside the block, so
the chip delivers each clock to its pin only. The port budgets of section 5
count from the mean clock arrival at the block's port registers, and the
chip's registers on those paths are timed against that arrival.

The resets are active low. Each is asserted asynchronously and released
inside the block through a synchronizer of its own domain.

============== ========================== =========================================
Reset          Minimum length             What it must cover
============== ========================== =========================================
``rst_n``      16 ``clk`` cycles          synchronizer, registered reset tree to
                                          the partitions, three ``mgmt_clk``
                                          cycles for the handshake's other half
``mgmt_rst_n`` 4 ``mgmt_clk`` cycles      synchronizer and the core half of the
                                          handshake
============== ========================== =========================================

Inside the block a reset reaches its synchronizers within 1.0 ns of the
pin, so the chip's reset needs no timing relation to either clock. The
registered tree then takes it to the partitions' registers three to four
``clk`` edges after the pin, which the minimum length covers. After ``rst_n`` rises the banks clear
their tags, which takes at most 300 ``clk`` cycles, before ``lkup_ready``
rises. The link controllers and the DMA engines must be reset with ``rst_n``.
The outcome of each reset at the ports is given in the MASHHAD-ATC Interface
Specification, section 8.

5. Port Timing
==============

The budgets at the block boundary are the specification's limits and are
written into the block's constraints for each mode. The chip must meet them
from its own registers to the pins.

========================================= ======== ======= ======= ====== ======
Ports                                     Mode     Clock   Delay   Driver Load
========================================= ======== ======= ======= ====== ======
``lkup_*``                                func     clk     0.40 ns BUFx2  3 fF
``xreq_*``, ``atsreq_*``, ``atscpl_*``    func     clk     0.55 ns BUFx2  6 fF
``reg_*``                                 func     mgmt    2.0 ns  BUFx2  4 fF
``scan_in``, ``scan_out`` (chains 0-18)   func     clk     2.0 ns  BUFx2  4 fF
``scan_in``, ``scan_out`` (chain 19)      func     mgmt    2.0 ns  BUFx2  4 fF
data, register and scan ports             shift    both    2.0 ns  BUFx2  4 fF
========================================= ======== ======= ======= ====== ======

A delay applies to inputs and outputs alike as the maximum, with a minimum of
zero, and the driver is ``BUFx2_ASAP7_75t_R``. In the functional mode the scan
data ports carry nothing, so their setup is not timed. The paths between the
clock domains inside the block are bounded to 1.0 ns and need nothing from
the chip.

The constraints of both modes source ``/opt/signoff/sdc.tcl`` for the
procedure ``at_mean_arrival``, which sets each delay against the mean clock
arrival at the port registers of the layout in hand. The file must be present
where the constraints are read, or the procedure replaced by the latencies of
the handed-over layout.

6. Scan
=======

Full scan is inserted at each level. ``scan_en`` and ``test_mode`` are held
high while the chains shift, with both clocks at 100 MHz, and low in
functional operation. Chains never mix clocks. Each chain ends on a register
that the reset tree forces and that stays known once the reset is released,
so ``scan_out`` is known from the end of reset. The chains are listed below
with their lengths in the stitch of runs atc_bank-route-12 and
atc_top-route-15 (the same as in atc_bank-route-11 and atc_top-route-13).

=========== =========================== ============ =======
Chain       ``scan_in``, ``scan_out``   Clock          Flops
=========== =========================== ============ =======
bank b, 0   bit 2b                      ``clk``        2,105
bank b, 1   bit 2b + 1                  ``clk``        2,104
top, 16     bit 16                      ``clk``        7,015
top, 17     bit 17                      ``clk``        7,015
top, 18     bit 18                      ``clk``        7,015
top, 19     bit 19                      ``mgmt_clk``      48
=========== =========================== ============ =======

A full load takes 7,015 shift cycles, or 70.2 us at 100 MHz. The lengths will
move by a few flops with each placement.

7. Instantiation
================

The block is instantiated under its own name with ``NUM_BANKS`` left at 8,
the value that the layout was built for. Every port must be connected. The
following instance shows the connection of one chip.

.. code-block:: systemverilog

    atc_top u_atc (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .mgmt_clk         (mgmt_clk),
        .mgmt_rst_n       (mgmt_rst_n),
        .lkup_valid       (dma_lkup_valid),
        .lkup_ready       (dma_lkup_ready),
        .lkup_data        (dma_lkup_data),
        .xreq_valid       (link_xreq_valid),
        .xreq_ready       (link_xreq_ready),
        .xreq_data        (link_xreq_data),
        .atsreq_valid     (link_atsreq_valid),
        .atsreq_data      (link_atsreq_data),
        .atsreq_np_credit (link_atsreq_np_credit),
        .atsreq_p_credit  (link_atsreq_p_credit),
        .atscpl_valid     (link_atscpl_valid),
        .atscpl_data      (link_atscpl_data),
        .atscpl_credit    (link_atscpl_credit),
        .reg_req          (mgmt_reg_req),
        .reg_write        (mgmt_reg_write),
        .reg_addr         (mgmt_reg_addr),
        .reg_wdata        (mgmt_reg_wdata),
        .reg_ack          (mgmt_reg_ack),
        .reg_rdata        (mgmt_reg_rdata),
        .scan_en          (dft_scan_en),
        .test_mode        (dft_test_mode),
        .scan_in          (dft_atc_scan_in),
        .scan_out         (dft_atc_scan_out)
    );

Link ``i`` occupies bits ``[W*i+W-1 : W*i]`` of each vector port, and must be
wired to the DMA engine and the link controller of the same link. The link
controller must not grant ``atsreq`` credits before the sixth ``clk`` edge
after ``rst_n`` rises. ``scan_en`` and ``test_mode`` must be tied low, or
driven low by the chip's test controller, in functional operation.

8. Hand-off Views
=================

The views of each level are built by ``make bank-views`` and ``make
top-views`` (both part of ``make signoff``) from the level's final database,
and land in ``build/atc_bank/views`` and ``build/atc_top/views``. The chip
needs those of the top. The bank's are used to build the top and are handed
over for reference.

==================== ================================ =========================================
View                 File                             Content
==================== ================================ =========================================
Layout               ``atc_top.gds``                  the top with the bank's layout merged in
Abstract             ``atc_top.lef``                  outline, pins, supply straps and
                                                      obstructions
Timing, slow         ``atc_top_slow.lib``             SS, 0.63 V, 100 C, with the layout's
                                                      clock insertion delay
Timing, typical      ``atc_top_typical.lib``          TT, 0.70 V, 25 C
Timing, fast         ``atc_top_fast.lib``             FF, 0.77 V, 0 C
Netlist              ``atc_top.v``                    the top's final netlist, with ``atc_bank``
                                                      as a cell
Parasitics           ``atc_top.spef``                 extracted from the top's final layout
Constraints          ``atc_top.func.sdc``,            one file for each mode
                     ``atc_top.shift.sdc``
==================== ================================ =========================================

The timing views are written from the functional constraints without the
inputs' driving cell, one corner to a session, and cover the functional mode
only. They time each input at a sharp edge, so every data input of the
views carries a maximum transition of 80 ps, which the chip must meet at
the pin. The setup and hold values in the views do not include the slower
edge: at SS an input hold cell takes 67 ps at a 5 ps edge and 95 ps at
80 ps, so a chip that drives an input near the limit should time it with
that much less setup margin. The views carry none of the block's derates
(5% on cells and nets): the timer that writes them leaves set_timing_derate
out, and the bank's views came out the same with and without it
(atc_top-diag-2). On the fill bus into bank 3 of atc_top-route-16, flat
timing of both levels read setup 18.7 ps below the top's sign-off on the
bank's views, so the top repairs paths into its partitions to 20 ps more
than its other paths. A chip that times the block's ports on these views
should keep a margin of that order on its paths into and out of the block,
or time the block flat. A flat netlist of the block is the top's netlist read with the bank's
(``atc_bank.v``), and its parasitics are the two SPEF files, the bank's
annotated under each of the eight instances ``g_bank[b].u_bank``.

9. Estimates
============

The SRAMs of the partitions are the kit's ``fakeram_256x128``,
``fakeram_256x64`` and ``fakeregfile_64x64``. They have an abstract and a
typical timing view, and no layout. The following figures rest on them and
are estimates:

* the outline and the partition size, which follow from the abstracts' sizes;
* every timing figure of a path that starts or ends at an SRAM pin, because the
  typical view serves the slow and fast corners with a derate of 10%, twice
  that of the cells;
* the clock insertion delay of the banks, to which the SRAM clock pins
  contribute their typical load;
* the static drop and the power, which take the SRAM power from the block's
  requirements (3.5 mW for each 256x128, 2 mW for each 256x64 and 1 mW for
  each 64x64) rather than from a model.

The GDS holds empty cells in place of the SRAMs, and the layout checks of the
block do not see their content. The chip must merge the real SRAM layouts,
whose pins and blockages must match the abstracts, and time the banks again
with the real SRAM views at every corner.
