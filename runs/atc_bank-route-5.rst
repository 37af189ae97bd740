atc_bank-route-5: routed bank with the copied band parents and the ECO stage
============================================================================

The bank was built again from synthesis with ``make bank-final`` (8 threads)
on the clock tree hook that copies a parent buffer north of the SRAM band for
leaves that their parent cannot reach (four copies), then taken through the
ECO stage (``flow/common/eco.tcl``) and signed off whole
(``signoff run signoff/atc_bank.toml --record``, 6 cores).

1. Flow
-------

The repair at global routing ended at -21.0 ps of setup and +3.5 ps of hold,
against -36.7 ps and -34.1 ps in atc_bank-route-4. The flow's final report
read -45.4 ps and -8.5 ps on extracted parasitics. Detailed routing ended with
no violation, as did the ECO's reroute, with no antenna violation::

    ECO: 2 clock buffers upsized
    [INFO RSZ-0094] Found 136 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 77 hold buffers.
    ECO: 88 cells added, 146 wires removed
    [INFO DRT-0199]   Number of violations = 0.

The first ECO freed the kit's hold cells before ``repair_design``, which then
used one as a repeater on a long net (214 ps), and sign-off read -154.1 ps on
it. The hold cells are now freed for hold repair alone.

2. Sign-off
-----------

The table compares the two sign-off runs of the routed bank.

==================== ================= =================
Figure               atc_bank-route-4  atc_bank-route-5
==================== ================= =================
Setup WNS, func, SS  -60.8 ps (294)    -48.4 ps (147)
Setup TNS            -5.90 ns          -2.37 ns
Hold WNS, FF         -9.8 ps (9)       +6.8 ps
Slew, SS             69 pins over      47 pins over
Clock-pin slew, TT   71.1 ps           49.3 ps
Static drop          0.86%             0.86%
DRC, LVS             pass              pass
Checks passed        of 29: 23         of 29: 24
==================== ================= =================

The tool's verdict::

    SIGNOFF FAIL atc_bank (not signed off): 24 passed; failed: clocks, record;
    open: slack, electrical

``clocks`` and ``record`` failed only on pending rows that nothing fails
under any more, which were then removed. The remaining setup misses are paths
between leaf buffers of one tree, launched up to 60 ps late; the remaining
slew misses are data pins at the slow corner. Both stay in ``signoff/pending``.

Utilization is 53.7%, 19,972 logic cells, 4,209 registers, 52.5 mW in the
workload.
