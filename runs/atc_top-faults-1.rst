atc_top-faults-1: tests for two one-line faults that the landing checks missed
=============================================================================

Two one-line faults of the RTL passed every landing check on commit
a9dbf10. Both show at the ports of atc_top, so each got a test in the
project's own testbench or four-state check. The RTL was not changed.

========================================== ==========================================
Fault                                      Test
========================================== ==========================================
A: ``rtl/bank/atc_bank_output.sv`` line    Four-state check (``scripts/xcheck.sh
129, ``evt_uncorrectable <= 1'b0;`` taken  rtl``): after reset it reads every event
out of the reset branch                    counter, 0x0020 to 0x0038, and expects
                                           zero. Bench ``+test=reset`` (both runs):
                                           a core reset while bank 3 passes on 24
                                           uncorrectable events of a walk, after
                                           which UNCORRECTABLE and every counter
                                           must read as the model (every value is
                                           lost at a reset, Interface
                                           Specification 8.1)
B: ``rtl/top/atc_reg_core.sv`` line 131,   Bench ``+test=errors +saturate``: during
``access_wdata[2:1] == 2'd3`` compared as  the tag clear, translation field 1
``access_wdata[2:0] == 2'd3``              followed by tag parity with field 3,
                                           which names no translation error and
                                           must leave the first command armed; and
                                           one write of bits 2 to 0 at 3'b011 (tag
                                           parity and field 1), which must arm both
========================================== ==========================================

Each test was run on clean clones of a9dbf10 with the testbench change,
once with the fault applied and once without. The commit after a9dbf10
(1525262) touches only the flow, the README and the pending list.

================================ ============ ================ ================
Run                              Present RTL  Fault A          Fault B
================================ ============ ================ ================
``make bench-top``               PASS, 16 of  FAIL, 14 of 16   FAIL, 15 of 16
                                 16
``scripts/xcheck.sh rtl``        PASS, both   FAIL, both reset not run
                                 reset orders orders
``make bench-bank``              PASS, 15 of  not run          not run
                                 15
``make xcheck`` (with self-test) PASS
``make lint``                    PASS
================================ ============ ================ ================

Lines of the failing runs::

    fail run/test=reset,verilator+rand+reset+2,verilator+seed+5: BENCH FAIL cycle 15161: reset in an error burst: UNCORRECTABLE reads 3 after the reset, expected 0
    fail run/test=reset,seed=2: BENCH FAIL cycle 15189: reset in an error burst: UNCORRECTABLE reads 3 after the reset, expected 0
    rtl core_first: FAIL: reg_rdata unknown at 1256000 ps
    rtl mgmt_first: FAIL: reg_rdata unknown at 1257000 ps
    BENCH FAIL cycle 18520: inject pair, during the tag clear, tag error second with field 3: PARITY +1 and CORRECTED +0 after a miss in banks 5 and 5, expected +1 and +1
    BENCH FAIL cycle 18906: inject pair, one write: PARITY +1 and CORRECTED +0 after a miss in banks 5 and 5, expected +1 and +1

The four-state check before the change passed on the RTL with fault A
(148 s). The register block leaves reset one cycle before the banks, whose
reset passes one more register, so it takes in the unknown flag and
UNCORRECTABLE reads unknown. The bench's 12 runs took 56 s with the new
cases (60 s before, within the run-to-run spread); the reset runs grew from
about 14,800 to 17,000 cycles.

The reset case's window depends on the present walk pipeline: the reset
reaches the banks about 22 cycles after the first set of the walk, near
the middle of the 24 cycles in which the bank's event flag is high, at
seeds 1 and 2 (read from a probe in a scratch copy, not in the bench). A
change of that pipeline can move the window away from the reset, and the
case would then pass without reaching the fault; the bench does not check
that it reached it (signoff/pending, ``weakness-reset-burst-window``).

Not run with the new tests: mutants, coverage, ``make bench-six`` and the
four-state check of the final netlists.
