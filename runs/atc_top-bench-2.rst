atc_top-bench-2: registered return grants on RTL
================================================

The testbench's runs (``signoff run signoff/atc_top.toml --only
lock,design,bench``) were run on the RTL with the return grants registered
at the west end (``atc_return_arbiter``), with the uncontended latency of the
bench raised from 10 to 11 cycles. Two versions of the buffers' view were
run.

=============================================== ============= ==========
Figure (``+test=workload``)                     Limit         Measured
=============================================== ============= ==========
Second and third entries from registers only    at least 3.6  3.580
Input register standing in for the next entry   at least 3.6  3.674
Hit latency without contention                  at most 11    11 cycles
Worst hit latency under sustained load          none          34 cycles
=============================================== ============= ==========

With the second and third entries offered from their registers only, a bank
whose next response still stood in the input register could not be granted
in the cycle after a take, so it missed a cycle after each take::

    note: per link 0.902 0.889 0.890 0.899 hits per cycle
    note: hits per cycle 3.5799, batches of 1000 cycles give a standard error of 0.0122

The input register now stands in for the first entry that the buffer does
not hold yet (commit 06d3fc7), which gave back the rate of the stations
alone (3.672)::

    note: per link 0.920 0.916 0.918 0.920 hits per cycle
    note: hits per cycle 3.6736, batches of 1000 cycles give a standard error of 0.0080

All 16 bench items passed on both, and the four-state check of the RTL
passed. Commit 2fdd0f3 (the spare west registers and registered ATS picks)
gave the same figures.
