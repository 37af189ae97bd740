atc_bank-check-rows: floorplan check on a global placement
==========================================================

CI holds the bank's global placement (``build/atc_bank/global_placed.odb``)
to the floorplan and scan targets, so that it no longer needs the detailed
placement. Run on that database as the placed bank is checked,
``scripts/check_floorplan.tcl`` reported one miss::

    Die 150.12 x 126.36 um, core utilization 51.8% (cells 3429 um2, macros 6086 um2)
    MISS: 155 cells inside the 2 um keep-out of a macro
    FLOORPLAN CHECK FAILED: 1 misses

Global placement leaves cells overlapping their neighbours and the macro
halos, and only legalization moves them onto rows. The detailed placement of
the same floorplan passes with no cell in a keep-out. With
``CHECK_GLOBAL_PLACED=1`` the keep-out part now checks that no placement row
enters a macro's keep-out, which is what keeps legalized cells out. Every
other part (outline, utilization, SRAM band and orientation, pin edges and
layers, supply pins, scan chains, SLVT share) reads the global placement as
it reads the detailed one and gave the same figures.

The global-placed database passes. To see the row check fail once, one row of
ten sites was added over the first tag SRAM in a copy of that database
(``odb::dbRow_create`` at the macro's upper edge), and the check run on the
copy::

    Keep-outs: global placement, rows checked instead of cells
    MISS: 1 rows inside the 2 um keep-out of a macro
    FLOORPLAN CHECK FAILED: 1 misses

It exited with status 1.

The following table gives the keep-out part on each database.

======================================  ===================  ========
Database                                Keep-out part        Result
======================================  ===================  ========
Global placement, cells checked         155 cells inside     FAIL
Global placement, rows checked          0 rows inside        PASS
Global placement with one added row     1 row inside         FAIL
Detailed placement, cells checked       0 cells inside       PASS
======================================  ===================  ========

What legalization itself does near the macros is checked only where the
detailed placement is, in ``make bank-check`` and in the layout check of
``make signoff``.
