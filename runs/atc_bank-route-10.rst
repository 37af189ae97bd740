atc_bank-route-10: the bank's ECO with clock-pin moves and strong drivers
==========================================================================

The bank of atc_bank-route-9 was rebuilt in the main build folder from its
routed database, at 8 threads, with the ECO stage of commit 0fbd6aa (moves a
clock pin that its leaf buffer reaches only round the SRAM band, and drives
nets whose loads still miss the slew limit on the extraction with a strong
buffer; atc_bank-eco-2 has the causes). Every stage before the ECO kept its
stamp, so synthesis, placement, the tree and the route are those of
atc_bank-route-9. The ECO's log::

    ECO routed: setup -89.0 ps, hold 1.8 ps, 59 slew and 0 capacitance misses
    ECO: u_compare.s2_owner_here\[21\]$_SDFF_PN0_/CLK moved from clknet_leaf_174_clk_regs (24.4 um, across the SRAM band) to clknet_leaf_168_clk_regs (9.9 um)
    ECO: 21 nets over 288.0 ps on the extraction, 3 buffers swapped, 18 added
    ECO round 1, extracted: setup -89.3 ps, hold 5.5 ps, 2 slew and 0 capacitance misses
    ECO round 3, extracted: setup -15.2 ps, hold 8.0 ps, 0 slew and 0 capacitance misses

The stage ran twice with the same result, the second time because commit
53186fb changed how a slew miss's pin is looked up (for the top's bus pins),
which does not change what the bank's run finds. Its figures equal those of
the 4-thread trial in atc_bank-eco-2.

Sign-off (``signoff run signoff/atc_bank.toml``, whole run) on this database
passed every check but slack and record, and the electrical and clock rows
of the pending list were removed, since nothing failed under them::

    FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row atc_bank:electrical: remove the row
    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.015193 ns (at least 0), u_compare.s2_owner_match[1]$_SDFF_PN0_/QN to u_output.s3_write_tag[0]$_SDFF_PN0_/D; 72 of 9084 endpoints miss, by 0.565 ns in all
    FAIL  clocks       10 of 11 items passed
        fail pending/*: nothing fails under the pending row atc_bank:clocks: remove the row
    FAIL  record       17 of 20 items passed
        fail bench_hit_latency_cycles: 11, recorded as 10 (within 0.2)

The record check failed on the figures that moved: the hit latency of the
registered return grants (11 cycles), the page-run rate and the bank's
setup slack. A second whole run, with ``--record``, on the database of the
second ECO (the same ``final.odb`` byte for byte) recorded them in
runs/signoff.csv and ended::

    SIGNOFF OPEN atc_bank (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the two bank builds.

=============================== ================== ==================
Figure                          atc_bank-route-9   atc_bank-route-10
=============================== ================== ==================
Setup WNS at SS (endpoints)     -38.9 ps (78)      -15.2 ps (72)
Setup TNS at SS                 -1.463 ns          -0.565 ns
Hold WNS at FF                  +8.0 ps            +8.0 ps
Slew pins over, SS              19                 0
Worst clock-pin slew, TT        187.9 ps           within 60 ps
Cells, cell area                24,228, 3,694 um2  24,257, 3,697 um2
Power, workload                 52.4 mW            52.4 mW
=============================== ================== ==================

Setup stays open. Its worst class crosses the SRAM band, whose SRAMs block
M2 and M4, so the nets go round the band's north end (u_compare.s2_slot[0]
to u_slots.slot_way[26]: 375 um of wire for cells 23, 50 and 31 um apart),
while the resizer times its repairs on a straight estimate. Closing it
needs a placement that keeps those cones on one side of the band, from the
floorplan on.

Not run here: the chain-end test of atc_scan-ends-1, whose bank was built in
a scratch folder; this database keeps the chain ends of atc_bank-route-9.
