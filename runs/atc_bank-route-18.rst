atc_bank-route-18: the bank of both repair rounds
=================================================

The bank of commit 58c886a was built by ``make bank-views`` from its
synthesis on, at 8 threads, in the build folder of the runs before it. It
placed, built its tree, routed globally and in detail, and ran its first
ECO round. The second ECO round stopped with an error. The stages up to
the final one were then kept, and the ECO, the threshold swaps, a new
clock-pin stage and the views ran again from the final stage at commits
a69ac01 (one ECO round), e14a477 and e8ee785 (the clock-pin stage). The
bank's RTL at those commits is that of 58c886a, with a comment of the
compare stage back at its line so that the synthesized netlist is the same.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Synthesis                            9,751.6 um2 with the macros
Global placement                     55.9% utilization (cells 4,190 um2)
Tree, placement estimates            setup +9.0 ps, hold -1.6 ps
Global route                         0 overflow; setup -18.5 ps, hold
                                     +4.5 ps after repair; the resizer left
                                     no hold miss, so no cell by path
Detailed route                       0 violations after 8 iterations
                                     (1,672 s)
Routed extraction                    setup -24.8 ps, hold 0.0 ps, 69 slew
                                     misses
ECO round 1, extracted               setup -21.7 ps, hold +4.4 ps, no slew
                                     or capacitance miss (170 cells,
                                     rerouted clean)
ECO round 2                          stopped: RSZ-0074; with buffering
                                     left out, signal 11 in the buffer
                                     removal (not kept)
Threshold swaps (a69ac01)            32 cells to SLVT, every signal net
                                     routed again, 0 violations
Sign-off of the swaps' result        every check but clocks passes: setup
                                     +2.5 ps at SS, hold +2.4 ps at FF;
                                     port budget 69.5 ps at SS on
                                     u_slots.slot_way[81] (50 allowed)
Clock-pin stage (e8ee785)            slot_way[81] to clknet_leaf_206
                                     (24.5 um away), 3 hold cells, routed
                                     clean; flow extraction setup +2.3 ps,
                                     hold +6.9 ps
==================================== =====================================

The global route's two failing endpoints were the ATS builder's pick
(``u_ats.read_slot[2]`` -18.5 ps and ``read_slot[1]`` -15.1 ps, from
``u_slots.slot_owner[40]``), whose capture clock came 142 ps before the
launch clock at SS.

The flow's own lines::

    ECO routed: setup -24.8 ps, hold 0.0 ps, 69 slew and 0 capacitance misses
    ECO round 1, extracted: setup -21.7 ps, hold 4.4 ps, 0 slew and 0 capacitance misses
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_31772_/Y' and net '_10769_' at grid (127395, 77235): found route to 1 pins, expected 3
    Error: eco.tcl, 385 RSZ-0074
    Swap: 32 cells took another flavour, 32 of them SLVT
    Clock move: u_slots.slot_way[81]$_SDFFE_PN0P_/CLK from clknet_leaf_220_clk_regs (468.3 ps at SS) to clknet_leaf_206_clk_regs (24.5 um, its registers at 406.7 ps; tree median 390.1 ps)
    Clock move hold repaired: setup 2.5 ps, hold 6.9 ps, 0 slew and 0 capacitance misses
    Clock move: detailed route left 0 violations
    Clock move extracted: setup 2.3 ps, hold 6.9 ps, 0 slew and 0 capacitance misses

Diagnosis
---------

The error came from round 2's setup repair (``repair_timing -setup``) on a
net of the ATS builder's critical path (``_31772_``, an AOI22 on the path
above). The incremental global route held a route to one of the net's three
pins, so the global routes of the nets that round 1 routed again were not
the ones their wires follow. A trial with buffering left out in the later
rounds (``-skip_buffering``) stopped on signal 11 in the repair's buffer
removal. The bank therefore runs one ECO round and leaves the rest of setup
to the threshold swaps (``flow/atc_bank/eco.mk``).

Sign-off of the swaps' result failed only the port budget of the clocks
check. The ten leaves of one branch east of the SRAMs clock their
registers about 60 ps after the leaves near them (468 ps against 406 ps
at SS in the flow's timer), and ``u_slots.slot_way[81]`` is the one port
register among their sinks. ``flow/common/clock_move.tcl`` moves the clock
pin of each register named in ``flow/atc_bank/clock_moves.tcl`` to the
nearest leaf within 20 ps of the tree's median, repairs hold and routes
the changed nets again. The hold repair put three hold cells on the scan
path into ``slot_way[80]``, whose launch had come 50 ps earlier.

A first run of that stage extracted before writing its database. The
extraction rewrites every wire in order, and the written database's DEF
held 351 patch rectangles where the swaps' result held 52,817. Its
sign-off failed lvs on six M2 shapes of the database missing from the
GDS, and was stopped. Commit e8ee785 extracts after the database is
written, and its DEF holds 52,819.

Picture
-------

``runs/atc_bank-route-18.png`` shows the detailed-routed database ahead
of the ECO (``6_final.odb``), and ``runs/atc_bank-route.png`` the final
database of the clock-pin stage, both drawn by
``flow/common/layout_image.tcl`` with ``IMAGE_ROUTING=1``.

Sign-off
--------

``signoff run signoff/atc_bank.toml -j 3 --record`` on the clock-pin
stage's result (commit e8ee785) gave SIGNOFF PASS with 28 checks: setup
+2.3 ps at SS, hold +6.9 ps at FF, 4,504.6 um2 of cells, 54.5 mW. Mutants
27 of 30 and 17 of 20 (survivors 4, 12 and 23 of all, 98, 99 and 100 of
the control set). The layout check (``scripts/check_floorplan.tcl``) on the
same database passes every item but utilization: 58.1% of the core (cells
4,589 um2 with macros 6,086 um2), against about 52% within 4 points. SLVT
is 7.4% of the cells. Scan shift of the bank (``scripts/scan_shift.py``,
Icarus) passes both chains.
