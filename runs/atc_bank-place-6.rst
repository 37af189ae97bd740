atc_bank-place-6: keep-outs at the register files
=================================================

The placed bank was routed globally in a session of its own (30 congestion
iterations, M2 to M5, the flow's layer adjustment), to read the congestion
that the placer's own estimate only hints at (27% of its tiles over, weighted
congestion 1.18). This run, on the same RTL as atc_bank-place-5, decided the
placement density and the keep-outs beside the register files.

1. Diagnosis
------------

At a placement density of 0.62, global routing left 211 overflows, 150 of them
on M2 and 56 on M4::

    M2              334794        107156           32.01%             3 /  0 / 150
    M4              339956         77916           22.92%             3 /  0 / 56
    Total          1436282        393336           27.39%             6 /  1 / 211

Binned by 10 um, 161 of them lie at x = 20 to 40 um and y = 90 to 130 um, beside
the two register files, whose roughly 150 pins per 28 um edge leave through a
2 um halo, and in the strip between the files and the pin edge. The SRAM
channels were clean.

2. Fix
------

A soft placement blockage of 5 um now lies beside each register file's pin
edge (soft, so the row-end taps beside the files stay legal; a hard blockage
failed detailed placement with ``DPL-0004 Placed in rows check failed (208)``),
and the placement density went from 0.62 to 0.55.

3. Before and after
-------------------

The table compares the two placements of the same RTL.

================================ ================= =================
Figure                           atc_bank-place-5  atc_bank-place-6
================================ ================= =================
Placement density                0.62              0.55
Global route overflow            211               29
Setup WNS, func, SS              +95.9 ps          +83.9 ps
Setup WNS, flow SDC, SS          +37.9 ps          +16.7 ps
Setup WNS, shift, SS             +7,762 ps         +7,752 ps
Hold WNS, FF, ideal clocks       -6.4 ps           -4.4 ps
Cells                            22,475            21,825
SLVT share                       11.0%             11.7%
Cell area                        3,344 um2         3,351 um2
Utilization                      about 51%         51.9%
================================ ================= =================

4. Open
-------

29 overflows remain, 29 of them within 20 um of the register files' top edge,
under the west group of pins. The register files could stand a few microns
lower; this was not tried. Detailed routing was not run, so no DRC count
exists.
