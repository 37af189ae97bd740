atc_bank-route-9: mended chain ends and the ECO in rounds
==========================================================

The bank was built again from synthesis to GDS with the flow of commit
c5663a7 (8 threads) and signed off on the RTL and testbench of commit
3651608 (``make signoff-bank``). Two changes since atc_bank-route-8 reach
it: the scan stitcher tests a chain's last register against the reset tree
and the synchronizers (atc_scan-stitch-1), and the ECO works in rounds, each
timed on its own extraction with margins of 20 ps for setup, 8 ps for hold
and 10% for slew and capacitance (atc_bank-corr-1). The tree step is the
shared one with the top's branch balance switched off, so the bank's tree is
built as before.

Chains now end on registers with a known state after reset::

    Scan chain 0 on clk: 2106 flops, ends at u_compare.s2_upgrade\[2\]$_SDFF_PN0_
    Scan chain 1 on clk: 2103 flops, ends at reset_n$_DFF_P_

The ECO's own extraction after each round::

    ECO round 1, extracted: setup -51.3 ps, hold 2.2 ps, 11 slew and 0 capacitance misses
    ECO round 2, extracted: setup -40.4 ps, hold 8.0 ps, 17 slew and 0 capacitance misses
    ECO round 3, extracted: setup -38.9 ps, hold 8.0 ps, 19 slew and 0 capacitance misses

Sign-off read the same figures as the ECO's last round, since the two
extractions are the same (atc_bank-corr-1)::

    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.038945 ns (at least 0), u_compare.s2_slot[0]$_SDFF_PN0_/QN
        to u_slots.slot_way[26]$_SDFFE_PN0P_/D; 78 of 9084 endpoints miss, by 1.463 ns in all
    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 19 pins over; worst _26040_/B 0.3258 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 187.91 ps (at most 60), u_compare.s2_owner_here[21]$_SDFF_PN0_/CLK; 1 of 4209 pins over
    SIGNOFF FAIL atc_bank (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

The record check failed on the testbench's figures, which the return stations
(10 cycles) and the workload of the Interface Specification, section 9.2,
moved; they were written again with ``--only bench --record``.

The following table compares the two runs.

=============================== ================ ================
Figure                          atc_bank-route-8 atc_bank-route-9
=============================== ================ ================
Setup WNS at SS (endpoints)     -50.0 ps (111)   -38.9 ps (78)
Setup TNS at SS                 -2.37 ns         -1.46 ns
Hold WNS at FF                  -3.9 ps          +8.0 ps
Slew pins over, SS / TT / FF    47 / 10 / 12     19 / 0 / 0
Capacitance pins over           1                0
Register clock-pin slew, TT     met              187.9 ps on 1 pin
Static drop                     0.86%            0.86%
Utilization                     53.7%            53.7%
Power (workload activity)       -                52.4 mW
=============================== ================ ================

The worst setup class runs across the SRAM band (atc_bank-corr-1): placement,
not logic depth. One register's clock pin reads 187.9 ps at TT. Its leaf
buffer, a BUFx24 driving 11 registers, stands 23 um from it. The cause has
not been found, and the other 4,208 pins meet the limit.

Not run here: flat timing (the top has no routed database of this RTL), the
scan shift and four-state checks on this netlist (they need the top).
