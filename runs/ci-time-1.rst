ci-time-1: landing checks in three lanes
========================================

The landing checks (``make ci THREADS=8``, called by ``.ci/run``) had grown
to 38 minutes on a clean checkout, against the 20 minutes that CI aims at.
Each target was timed alone on a clean clone with an empty HOME, on 8 cores,
which the sign-off runs took by default::

    lint rc=0 11 s
    bench rc=0 112 s
    coverage rc=0 137 s
    mutants rc=0 893 s
    xcheck rc=0 67 s
    bank-synth rc=0 79 s
    bank-floorplan rc=0 55 s
    bank-gpl rc=0 196 s
    bank-place rc=0 357 s
    top-synth rc=0 104 s
    early rc=0 144 s
    floorplan-check rc=0 3 s

The mutants took two fifths of the time, and the bank's full placement a
sixth, although CI judges only the global placement. The full placement also
ran the global placement a second time, since the flow's placement stage
starts from the floorplan.

The floorplan check and the bank's early sign-off run now read the global
placement that ``make bank-gpl`` writes (the early run accepts a database
from the floorplan onwards, and passed on it with the same four checks). The
floorplan check's keep-out part needs legal placement and is held on the rows
there instead (run atc_bank-check-rows). The checks run in three lanes,
each a make of its own with -j1, because the flow's make would run the steps
of one call side by side under make -j:

=========  ========================================================  =======
Lane       Targets, in order                                         Cores
=========  ========================================================  =======
Mutants    mutants of the top (``signoff -j 6``)                      6
Flow       bank-gpl, floorplan-check, early-bank, top-synth,          1
           early-top
Checks     lint, xcheck, bench, coverage (``signoff -j 1``)           1
=========  ========================================================  =======

The bank's global placement runs on one thread in CI (``GPL_CORES=1``),
which took 104 s against 276 s on eight threads, since those threads spent
most of their time waiting (942 s of CPU time against 103 s). Synthesis and floorplan use one thread whatever
the flow's core count says, so CI keeps their stamps shared with the full
flow.

A clean clone of the branch, with an empty HOME, ran ``.ci/run`` in 1,117 s
with exit status 0, while other jobs held the machine's load at 18 to 21 on
its 15 cores. The lanes ended after 813 s (checks), 941 s (flow) and 1,114 s
(mutants). The mutants gave the same seven survivors as before and passed.

The following table compares the two runs.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Whole run                2,158 s     1,117 s
Mutants                  893 s       1,114 s
Bank placement in CI     553 s       about 180 s
Cores at once            8           8
=======================  ==========  ==========

The before figure is the sum of the targets timed one after another. The
single-thread sign-off runs are slower than on eight cores (early run of the
top 264 s against 100 s, coverage of the top 253 s against 71 s), which the
two side lanes absorb while the mutants run. The bank's mutants are not part
of CI, as before.
