atc_top-route-24: the top of the present RTL through its last repairs
=====================================================================

``make top-views`` ran on commit e567537 at 12 threads in the build folder
of atc_top-route-23, on the views of atc_bank-route-29. Every stage up to
the final report of the detailed route was unchanged in content and was
not run again; the run started at the ECO (05:08) and ended with the views
(08:50). Commit e567537 makes the top's last repairs run in passes until a
pass's own extraction meets hold (``flow/atc_top/trim.mk``).

==================================== ======== ==============================
Stage                                Ended    Result
==================================== ======== ==============================
ECO, routed extraction               -        setup -20.8 ps at SS, hold
                                              -15.6 ps at FF, 1 slew miss
                                              (as atc_top-route-23)
ECO round 1                          06:21    2 clock buffers upsized, 480
                                              hold cells, 505 cells added;
                                              every signal net routed
                                              again, 0 violations;
                                              extraction: setup -12.5 ps,
                                              hold -16.4 ps, 4 slew misses
ECO final report and GDS             06:31
Threshold swaps                      07:37    setup -12.5 to +25.1 ps, 95
                                              cells to SLVT, every signal
                                              net routed again (0
                                              violations); hold -16.4 ps
Last repairs, pass 1                 08:46    on the swaps' extraction:
                                              hold -16.8 ps, 1 leaf split,
                                              0 repeaters; hold repair
                                              +6.0 ps, 144 cells added;
                                              every signal net routed
                                              again (0 violations); own
                                              extraction setup +12.5 ps,
                                              hold +5.5 ps, 0 slew misses;
                                              the passes end here
Views                                08:50    one session a corner
==================================== ======== ==============================

The flow's own lines::

    ECO round 1, extracted: setup -12.5 ps, hold -16.4 ps, 4 slew and 0 capacitance misses
    Swap swapped: setup 25.1 ps, hold -16.4 ps, 0 slew and 0 capacitance misses
    Trim routed: setup 23.4 ps, hold -16.8 ps, 0 slew and 0 capacitance misses
    Trim hold repaired: setup 23.4 ps, hold 6.0 ps, 0 slew and 0 capacitance misses
    Trim: 144 cells added, 137 wires removed
    Trim extracted: setup 12.5 ps, hold 5.5 ps, 0 slew and 0 capacitance misses
    top-trim-run: pass 1, worst hold 5.506 ps on its own extraction

The final report counts 292,798 cells with fill (8 macros, 21,128
sequential cells, 13,940 repair buffers, 2,584 clock buffers).

Where the hold misses came from
-------------------------------

The hold misses after the ECO were read with the timer on the ECO's
result and on the routed result before it (the flow's corners and SDC,
each database with its own extraction). Before the ECO the worst
endpoints of the return buffer of column 0, row 0 met hold at FF
(``g_entry[0].up_two[7]`` +7.0 ps); after it, 60 endpoints there missed,
the worst by 16.4 ps. Their launch did not move; their capture clock came
22 ps later. The ECO's clock-pin stage (``upsize_clock_buffers`` in
``flow/common/eco.tcl``) had upsized ``clkbuf_3_0_0_clknet_col1_gates``,
whose clock pins read up to 75.1 ps of slew at SS, to BUFx24. The new
master's net is routed again, and the new route raised the slew at the
clock pins of ten gates of that return buffer and its links from 65 to
75 ps to 97 to 117 ps at SS, and put 37.8 ps of wire between the buffer
and the gate of ``g_entry[2]``. The same endpoint was the worst of the
sign-off of commit a9dbf10. The bank's ECO leaves its tree as built
(``ECO_CLOCK_UPSIZE = 0``) for the same reason: on atc_bank-route-13 the
new route of an upsized buffer's net clocked 134 registers 110.7 ps later.
The top's ECO still upsizes. The last repairs mend the hold misses on the
data side (the paths had +288 ps of setup); the late branch stays in the
layout.

Checks run on this layout
-------------------------

==================================== ======= ===================================
Check                                Result  Figure
==================================== ======= ===================================
``signoff run signoff/atc_top.toml   FAIL    electrical 13 of 13; slack 33 of
--only slack,electrical,clocks -j            34, the one failure being the row
10``                                         ``atc_top:slack:hold/*`` in
                                             signoff/pending, under which
                                             nothing failed (the row was then
                                             removed); the clocks group had not
                                             ended when this record was written
Setup, sign-off timing               met     func: +12.5 ps at SS (from
                                             ``u_fill_arbiter.g_pool[2].u_fill.available``
                                             to ``u_fill_arbiter.fil_data[92]``),
                                             +133.7 ps at TT, +180.1 ps at FF;
                                             shift: +687.5 ps at SS
Hold, sign-off timing                met     +5.5 ps at FF (within the return
                                             buffer of column 0, row 0,
                                             ``g_entry[3].up_two[41]`` to
                                             ``g_entry[2].up_two[41]``), +13.9
                                             ps at TT, +22.4 ps at SS, the
                                             same in both modes
``make layout-check``                PASS    top SLVT 12.1% (10,764 of 88,706
                                             cells), 20 chains, nothing above
                                             M7; the bank's utilization (58.8%)
                                             printed as pending
Scan shift, top (Verilator)          PASS    20 of 20 chains, 256 s; the bank
                                             (Icarus, route-29) 2 of 2, 91 s
``make xcheck-gate``                 PASS    both reset orders, 711 s
Flat timing (``scripts/flat_timing.sh PASS    all eight placements, SS and FF,
--top build/signoff/top_partial``)          both modes: setup +12.5 ps at SS,
                                             hold +5.5 ps at FF (+21.8 ps at
                                             SS); 4 sessions of 243 to 265 s
``make bus-plan TOP_RUN=atc_top-     done    doc/generated written; register
route-24 BANK_RUN=atc_bank-route-29``        port +1,219.7 ps at SS, +1,556.1
                                             ps at FF; 0 budget rows not
                                             confirmed
``make bench-six`` (commit 8e17f9d)  PASS    seeds 1 to 3: 3.361, 3.362,
                                             3.378 hits a cycle; unsent owners
                                             worst 108 cycles (bound 156)
==================================== ======= ===================================

``runs/atc_top-route-24.png`` is the routed top after its last repairs
(``make top-final-image``).

Flat timing ran on the netlist and parasitics that the partial sign-off
wrote, with the bank's sign-off of atc_bank-route-29, not through ``make
flat-timing``, which reads the whole sign-off's folder.

Not run: the whole sign-off (drc, lvs, routing, power, clocks and the rest)
with ``--record``, and the drop split, which needs its drop analysis.
