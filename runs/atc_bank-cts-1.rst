atc_bank-cts-1: clock tree trial with the SRAM clock hooks
==========================================================

The placed bank of atc_bank-place-7 was taken once through the flow's clock
tree step (``do-4_1_cts``, 8 threads, 3 min 34 s), to run the hooks that take
the SRAM clock pins off the clock before the tree is built
(``flow/common/sram_clock_detach.tcl``) and hang them on the register tree
afterwards, read the SDC again with the tree built, and repair
(``flow/common/sram_clock_attach.tcl``). Timing was then read at the slow and
fast corners with ``constraints/atc_bank.func.sdc`` and propagated clocks.

1. Result
---------

The tool's own lines::

    Detached 10 SRAM clock pins
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0046] Found 2290 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4365 hold buffers.

The table compares the placed bank with the bank after the tree.

================================ ================= =================
Figure                           atc_bank-place-7  atc_bank-cts-1
================================ ================= =================
Setup WNS, func, SS              +98.0 ps          +0.9 ps
Hold WNS, func, FF               -4.4 ps (ideal)   -3.5 ps
Cells                            21,739            26,710
Buffers                          1,555             6,357
Cell area                        3,343 um2         3,859 um2
================================ ================= =================

2. Diagnosis
------------

The hooks work, but the choice of leaf is not good enough. The worst setup
paths now end at a register file's address pins, launched at 376 ps of clock
latency and captured at 221 ps: the nearest leaf net of the tree sits higher
in the tree than the registers' own leaves, so the file is clocked about
155 ps early. The hold buffers (4,365, mostly on the short scan paths from QN
to SI at a 10 ps margin) add 15% to the cell area. The next step is to pick
the leaf by its latency rather than by distance, and to look at the hold
margin; neither was tried.

3. Not checked
--------------

This is a trial beyond placement: the ORFS report printed by the step itself
(``wns max -250.45``) is read before the hook's repair and means nothing here.
Routing was not run.
