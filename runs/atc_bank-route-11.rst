atc_bank-route-11: chains restitched, ECO to a clean extraction, SIGNOFF PASS
======================================================================================

The bank was rebuilt in the main build folder at 8 threads from its
placement, with the chain-end test of atc_scan-ends-1 merged (commit
13b127c), up to five ECO rounds, and setup repair in the ECO without pin
swaps (commit df8664b). Synthesis and the floorplan ran again, since the
bank's configuration file changed, and their results were not compared with
the earlier ones. The stitcher now ends the chains on registers that stay
known after the reset is released::

    Scan chain 0 on clk: 2105 flops, ends at u_init.init_done$_SDFF_PN0_
    Scan chain 1 on clk: 2104 flops, ends at reset_n$_DFF_P_

After the tree, setup read +24.0 ps and hold +3.7 ps on placement
estimates. The ECO started from the routed extraction and moved three clock
pins that their leaf buffers reach only round the SRAM band::

    ECO routed: setup -40.8 ps, hold -1.1 ps, 39 slew and 0 capacitance misses
    ECO: 21 nets over 288.0 ps on the extraction, 3 buffers swapped, 18 added
    ECO round 1, extracted: setup -15.0 ps, hold -18.5 ps, 3 slew and 0 capacitance misses
    ECO round 2, extracted: setup 1.5 ps, hold 7.4 ps, 0 slew and 0 capacitance misses

A first ECO on the same routed database also took off, before its route,
the wires of every unchanged cell on a rerouted net (a trial against the
top's DRT-1231). Its rounds read -83.8, -9.6, -18.6 and -11.3 ps of setup,
and round 5 stopped on RSZ-0074 in the slew repair after a pin swap::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_28563_/Y' and net '_11822_' at grid (81795, 42465): found route to 1 pins, expected 2

That clearing was taken out, and the setup repair now runs with
``-skip_pin_swap``. The run above is the ECO that followed.

Sign-off
--------

The whole run (``signoff run signoff/atc_bank.toml -j 3 --record``) passed
every check. It failed only because the pending list still held the slack
row, which was then removed::

    FAIL  slack        36 of 37 items passed, 426 s
            fail pending/*: nothing fails under the pending row atc_bank:slack: remove the row
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  mutants      2 of 2 items passed, 2168 s
    SIGNOFF FAIL atc_bank (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ================== ==================
Figure                          atc_bank-route-10  atc_bank-route-11
=============================== ================== ==================
Setup WNS at SS (endpoints)     -15.2 ps (72)      +1.5 ps
Hold WNS at FF                  +8.0 ps            +7.4 ps
Slew pins over, SS / TT / FF    0 / 0 / 0          0 / 0 / 0
Cell area                       3,697.3 um2        3,730.6 um2
Wire length                     240,340 um         242,274 um
Power, workload activity        52.4 mW            52.4 mW
=============================== ================== ==================

With the row removed, a second whole run on the same database passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS atc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures were written to runs/signoff.csv by the first run. The views for the top were
written from this database, each data input with an 80 ps transition limit,
and the abstract is the same as that of atc_bank-route-10.

Not run here: the top with these views (atc_top-route-13), flat timing, the
scan shift and the four-state check, which need the top.
