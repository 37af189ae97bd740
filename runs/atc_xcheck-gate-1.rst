atc_xcheck-gate-1: unknown scan_out[0] on the final netlists
============================================================

The four-state check of the final netlists (``make xcheck-gate``, bank of
atc_bank-route-9, top of atc_top-route-11) failed in both reset orders::

    gate core_first: FAIL: scan_out[0] unknown at 30000 ps
    gate mgmt_first: FAIL: scan_out[0] unknown at 17000 ps

``scan_out[0]`` is bank 0's chain 0, which ends on
``u_compare.s2_upgrade[2]``, an SDFH whose inverted output drives the port.
A copy of the bench was run with probes on the core reset tree and on that
register in bank 0, and with every ``scan_out`` bit logged instead of
failed, so that each bit's unknown spans could be read over the whole run.

1. Simulation
-------------

The core reset clears the west synchronizer at once. The bank trunk
register, bank 0's copy, the bank's own ``reset_n`` register and the chain
end then follow, one ``clk`` edge each. Both registers drive only QN, so
``QN=1`` below is a cleared register. Lines of the trace in the
management-first order::

    TRACE 15000 rst_n=0 mgmt_rst_n=0 west_sync_n=0 bank_trunk_n=0 bank_copy_n[0]=1 bank_reset_n.QN=0 s2_upgrade[2]: D=x (reset term 1, data term x) QN=x scan_out[0]=x
    TRACE 16000 rst_n=0 mgmt_rst_n=0 west_sync_n=0 bank_trunk_n=0 bank_copy_n[0]=0 bank_reset_n.QN=0 s2_upgrade[2]: D=x (reset term 1, data term x) QN=x scan_out[0]=x
    TRACE 17000 rst_n=0 mgmt_rst_n=0 west_sync_n=0 bank_trunk_n=0 bank_copy_n[0]=0 bank_reset_n.QN=1 s2_upgrade[2]: D=0 (reset term 0, data term x) QN=x scan_out[0]=x
    TRACE 18000 rst_n=0 mgmt_rst_n=0 west_sync_n=0 bank_trunk_n=0 bank_copy_n[0]=0 bank_reset_n.QN=1 s2_upgrade[2]: D=0 (reset term 0, data term x) QN=1 scan_out[0]=1

After the release the same register takes its data again. Its data input is
an AND2 (``_27732_``) of the buffered ``reset_n`` (``net3315``) and
``_10988_``, which carries the way 2 syndrome of
``g_xlat_sram[2].u_sram.read_data``. The translation SRAMs are not cleared
after reset, so that read data stays unknown until a fill writes the way.
Lines of the core-first order::

    TRACE 28000 rst_n=1 mgmt_rst_n=0 west_sync_n=1 bank_trunk_n=1 bank_copy_n[0]=1 bank_reset_n.QN=1 s2_upgrade[2]: D=0 (reset term 0, data term x) QN=1 scan_out[0]=1
    TRACE 29000 rst_n=1 mgmt_rst_n=0 west_sync_n=1 bank_trunk_n=1 bank_copy_n[0]=1 bank_reset_n.QN=0 s2_upgrade[2]: D=x (reset term 1, data term x) QN=1 scan_out[0]=1
    TRACE 30000 rst_n=1 mgmt_rst_n=0 west_sync_n=1 bank_trunk_n=1 bank_copy_n[0]=1 bank_reset_n.QN=0 s2_upgrade[2]: D=x (reset term 1, data term x) QN=x scan_out[0]=x

The times of both orders are given in the following table (ps).

======================================== ============ ================
Event                                    Core first   Management first
======================================== ============ ================
``rst_n`` falls                          7,800        14,050
Chain end cleared (fourth ``clk`` edge)  11,500       17,500
First sample of the previous check       17,000       17,000
``rst_n`` rises                          23,800       30,050
Bank ``reset_n`` released                28,500       34,500
``scan_out[0]`` unknown again            30,000       36,000
``scan_out[0]`` known again              1,007,000    1,007,000
Last unknown span ends                   1,203,000    1,204,000
======================================== ============ ================

Chain 0 of every bank goes unknown at the same sample (``scan_out`` bits 0
to 14, even). Banks 4 to 7 become known again only at 1,152,000 ps. The
odd bits and the top's chains 16 to 19 are known from the first sample in
both orders. No other output was unknown.

2. Causes and change
--------------------

Two faults overlap. In the management-first order the check looked at
``scan_out`` three ``clk`` edges after ``rst_n`` fell, one edge before the
chain end is cleared. The Interface Specification, section 8.1, bounds only
``lkup_ready``, ``xreq_valid``, ``atsreq_valid`` and ``atscpl_credit`` to two
cycles. The Specification, section 9.3, sets the core reset's minimum of 16
``clk`` cycles to cover the synchronizer and the registered reset tree, and
section 9.4 asks that ``scan_out`` be known after reset. The bench now
checks ``scan_out`` once the reset of the chain's clock has lasted its
minimum length (16 ``clk`` cycles for chains 0 to 18, 4 ``mgmt_clk`` cycles
for chain 19). The other outputs are still checked from two cycles after
both resets are asserted.

The second fault is in the chain end that the stitcher chose. Its test
(flow/common/scan_ends.tcl, ``known_after_reset``) evaluates the data input
with the reset nets at their asserted values only, so it accepts a register
that the reset clears but that loads unknown data once the reset is
released. ``scan_out[0]`` then stays unknown for about 980 cycles and
again at times up to 1,204,000 ps, so no wait that the minimum reset length
allows could make the check pass.
The test must also hold after the release. The cone of D, traced through
gates with no limit on their number, may then reach only reset nets,
constants and registers that pass the same test, and never an SRAM output
or another input port, so the set of possible ends is a greatest fixpoint
over the registers that pass the present test. A trace of those cones over
the netlist of atc_bank-route-9, outside the flow, leaves 10 of its 4,209
flops (``reset_n``, ``u_init.init_done`` and ``u_init.init_set[7:0]``). The
flow was not changed in this run.

3. Results
----------

A copy of the bank netlist in which ``scan_out_0_buffer`` is driven from
``u_init.init_done`` (``_00832_``) instead of ``s2_upgrade[2]`` stands for a
stitcher with that test. The same copy with the reset of
``u_init.init_done`` removed (input B of ``_36577_`` tied low) shows that
the check still finds a register without reset, at the first sample of
``scan_out`` in each order. ``scripts/xcheck.sh selftest`` reads the RTL
and still catches its mutant (``lkup_ready[0]`` unknown at 26,000 and
32,000 ps). The results are listed below, the gate rows with the top
netlist of atc_top-route-11.

=============================================== ============== ================
Design                                          Core first     Management first
=============================================== ============== ================
atc_bank-route-9 netlist, previous bench        FAIL 30,000 ps FAIL 17,000 ps
atc_bank-route-9 netlist                        FAIL 30,000 ps FAIL 36,000 ps
Chain 0 read from ``u_init.init_done``          PASS           PASS
Same, ``u_init.init_done`` without reset        FAIL 24,000 ps FAIL 31,000 ps
RTL (``scripts/xcheck.sh rtl``)                 PASS           PASS
=============================================== ============== ================

Each passing run checked 3,984 ``clk`` cycles and answered 21 lookups. The
gate runs took 119 s when failing and 631 s when passing, on one core each.
The top netlist of atc_top-route-11 comes from an earlier RTL than the
present one. A restitched and rerouted bank has not been built, so neither
the scan shift simulation nor the crossings check has seen the proposed
chain ends.
