atc_bank-synth-1: first synthesis of the bank
=============================================

The bank's RTL was synthesized for the first time with ``make bank-synth``
(Yosys through the flow's synthesis step, slow corner, LVT, RVT and SLVT
libraries, no stock adder map, ``-noabc`` for the coarse passes, DFFHQx4 in
the don't-use list). The run took 1 min 22 s on 8 threads.

1. Cell count
-------------

The counts below are taken from the flow's ``synth_stat.txt``; macros are the
six SRAMs and two register files.

======================================= ==========
Item                                    Count
======================================= ==========
Cells, macros included                  20,406
Buffers                                 2,341
Logic cells without buffers and ties    18,055
Flip-flops                              3,787
Clock gates (ICGx1)                     13
SLVT cells                              5,061 (24.8%)
Standard cell area                      2,779 um2
Area with macros                        8,746 um2
======================================= ==========

The tool's own lines::

       20406 8.75E+03 cells
    Chip area for module '\atc_bank': 8746.187980
      of which used for sequential elements: 1104.289200 (12.63%)

The count is below the plan's 24,000 and well inside the specification's
48,000. The SLVT share of the synthesized netlist sits at the 25% limit. A
later synthesis of edited RTL gave 27.8% (20,404 cells), and the floorplan's
unbuffering and resizing brought it down to 13.9% once placed
(atc_bank-place-2), so the share is read on the placed netlist.

2. Partition size
-----------------

The partition is sized from this run. The standard cell area is 2,779 um2;
the scan swap adds 3,787 x 0.073 um2 = 276 um2, and repair and the clock tree
are allowed about 15%, which gives about 3,500 um2. With 6,086 um2 of macros,
9,600 um2 at 52% needs about 18,450 um2 of core. The SRAM band sets the width
(four 16.72 um SRAMs, two 22 um channels and two margins of about 19.5 um,
wide enough for tapped rows), so the core is 147.96 um wide and 124.2 um
high, and the die with a four-row margin is 150.12 x 126.36 um (18,377 um2 of
core). The first placement (atc_bank-place-1) reached 50.2%.

3. Not checked
--------------

Nothing was placed in this run. Later RTL edits changed the count (21,776
cells, 4,209 flip-flops, 17.5% SLVT at the latest synthesis, about 04:50);
the figures above are those of the first synthesis.
