atc_bank-place-1: first placement of the bank
=============================================

The bank was taken through floorplan and placement for the first time with
``make bank-place`` (8 threads, 5 min 48 s). Timing was read on the placed
database at the slow corner with the mode SDCs, OCV derates, uncertainty and
scan flops in, clocks ideal and parasitics estimated from placement.

1. Diagnosis
------------

Placed timing met (setup +20.2 ps in ``func``), but two faults of the
floorplan were found by the design checks and by a look at the pins:

- Two data SRAMs stood off the site grid. The data stack next to the tag pair
  was placed at the tag SRAM's right edge, 16.72 um on, which is no multiple of
  the 0.054 um site::

      FAIL: macro g_xlat_sram\[0\].u_sram.u_macro is off the site grid
      FAIL: macro g_xlat_sram\[1\].u_sram.u_macro is off the site grid

- Fourteen signal pins on the north edge overlapped the M5 supply straps,
  which were extended to the die boundary while the pins were already placed
  there (``overlap fil_data[13] ... strap ...``).

2. Fix
------

Every macro position is now rounded up to the site and row grid
(``flow/atc_bank/macros.tcl``), and the M5 straps stop at the core edge, 1.08 um
inside the die, clear of the pins (``flow/atc_bank/pdn.tcl``). The next run
(atc_bank-place-2, with edited RTL as well) passed both checks and
``scripts/check_floorplan.tcl``.

3. Before and after
-------------------

The table compares the first run with the next one.

================================ ================= =================
Figure                           atc_bank-place-1  atc_bank-place-2
================================ ================= =================
Setup WNS, func, SS              +20.2 ps          +115.5 ps
Setup WNS, shift, SS             +7,770 ps         +7,734 ps
Setup WNS, flow SDC, SS          +20.2 ps          +37.2 ps
Hold WNS, FF, ideal clocks       -9.1 ps           -7.1 ps
Macros off the site grid         2                 0
Pins over supply straps          14                0
Utilization                      50.2%             49.7%
================================ ================= =================

The worst path of the first run left a register file and ended at a waiting
slot's ready flag (regfile read at 239.8 ps, which includes the 10% derate of
the typical-only view). In the second run the worst ``func`` path is
compare-stage logic into the output stage (``u_compare.s2_owner_match[11]`` to
``u_output.s3_write_xlat[0]``), and under the flow SDC it is the scan enable
tree (``scan_en`` to ``u_output.rsp_data[3]``), which sign-off times only at
the 10 ns shift period.

4. Not checked
--------------

Hold is not meaningful before the clock tree. Routing was not run.
