atc_top-place-3: top level on corrected constraints
===================================================

The top was placed twice more after atc_top-place-1, each time on the RTL of
the moment and on a bank rebuilt from it: atc_top-place-2 (about 03:55) and
atc_top-place-3 (about 04:35, 25 min 55 s for the whole chain on 8 threads,
bank included). This record covers the constraint fixes that the two runs
decided and the timing that is left to the RTL.

1. Constraint faults and fixes
------------------------------

Each fix below was found in a placed report and checked on the next one.

- Crossing bounds ran from clock to clock and so also held port paths to
  1 ns (atc_top-place-1). They now run from the registers of one clock to
  those of the other.
- The bound on the reset inputs reached ``reg_ack`` through the reset bypass in
  the flow SDC::

      Startpoint: rst_n (input port) | Endpoint: reg_ack (output port clocked by mgmt_clk) | -1136.9

  The bound now ends at registers (``-to [all_registers]``).
- With ``test_mode`` free, the flow SDC timed the reset bypass into every port
  gate at the core period (-605 ps from ``test_mode`` to ``xreq_valid[2]``).
  The flow SDC now holds ``test_mode`` low; shift paths still get hold repair,
  because the scan enable stays free.
- The scan data ports were given the shift budget of 2 ns in ``func`` as
  well, which the chains' last flops (their functional outputs drive
  ``scan_out``) and the partitions' scan pins cannot meet at 1 ns::

      Startpoint: g_ingress[3].u_ingress.east_lookup[20]$_DFF_P_
      Endpoint: scan_out[18] (output port clocked by clk)
      -1846.7   slack (VIOLATED)

  In ``func`` the scan ports keep their delays and hold checks, and their setup
  is cut with a written reason; shift mode times them.
- The flow SDC gave the scan enable 400 ps of the core period for a tree that
  spans the die (-281 ps, TNS -2,527 ns). It now starts at the clock edge;
  sign-off times it in shift mode at 10 ns.

2. Before and after
-------------------

Placed timing at the slow corner, with OCV, uncertainty, scan flops and clock
gates in and ideal clocks. The atc_top-place-3 figures for ``func`` and the
flow SDC are read with the corrected SDCs on the database placed in that run
(whose flow SDC still had the 400 ps scan enable budget).

============================ ================ ================ ================
Figure                       atc_top-place-1  atc_top-place-2  atc_top-place-3
============================ ================ ================ ================
Setup WNS, func              -191.2 ps        -137.7 ps        -134.9 ps
Setup TNS, func              -3.24 ns         -11.93 ns        -9.55 ns
Setup WNS, shift             -3,122.9 ps      +792.8 ps        +791.5 ps
Setup WNS, flow SDC          -1,570.4 ps      -1,628.9 ps      -134.9 ps
Hold WNS, FF, ideal clocks   -0.3 ps          -0.3 ps          -1.7 ps
Cells (top's own)            70,279           66,331           65,907
SLVT share                   9.2%             9.1%             9.9%
Cell area                    11,815 um2       11,607 um2       11,578 um2
============================ ================ ================ ================

The die is 650.70 x 322.65 um, 78.8% utilized with the eight partitions, and
``scripts/check_floorplan.tcl`` passes: two equal rows, R0 below and MX
above, a 49.95 um spine, 10 um channels and margins, port pins by edge, M7
for routing, supply pins on M9, and 16 chains entering the partitions plus
the top's own four (5,959 to 5,960 flops on each ``clk`` chain, 88 on
``mgmt_clk``).

3. Timing left to the RTL
-------------------------

Every failing ``func`` path in the report (20 per clock group) comes from the
RTL, and the causes are reported to its authors. The completion inputs are
hashed to a bank before their first register (``atscpl_data[28]`` to
``g_link[0].u_inbound.head_bank[4]``, -134.9 ps), and the west fill pools'
``available`` flags depend on east-end logic in the same cycle
(``east_banks_ready`` to ``u_fill_arbiter.g_pool[5].u_fill.available``,
-110.5 ps). The port gates on the core reset, which cost -191 ps in
atc_top-place-1, were moved to a synchronizer beside each edge and no longer
fail.

4. Not checked
--------------

Setup was not repaired at placement; the flow repairs it after the clock
tree, which was not built. Hold before the tree means little. Routing, the
tree, IR drop and flat timing were not run. The figures rest on the bank's
abstract and its placed, ideal-clock timing views, so they are estimates.
