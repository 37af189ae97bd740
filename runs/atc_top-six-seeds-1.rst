atc_top-six-seeds-1: six-bank sustained workload over 60 warm sets
=================================================================

The six-bank build of ``make bench-six`` (Verilator, ``-DATC_TB_BANKS=6``)
on commit bc8bbbd (RTL of 1595eb9) ran the case ``six_banks`` of the
testbench, the workload of Interface Specification 9.2, once for each of
seeds 1 to 60, four runs side by side::

    seq 1 60 | xargs -P 4 -I{} sh -c './obj/bench +test=six_banks +seed={} +period_ns=1.0 > seeds/s{}.log 2>&1'

These are the binary and arguments of ``make bench-six``, which runs the
seeds of its SIX_RUNS one after the other; with SIX_RUNS set to
``six_banks:1`` to ``six_banks:60`` it would make the same runs, serially,
and end with status 1 for the four runs under 3.3 (that form was not run).
Each seed draws another warm set. The figure is the line
``FIGURE hits_per_cycle`` of each log.

=============================== =========================================
Runs                            60 (22 s each)
Mean                            3.349 hits a cycle
Range of single runs            3.277 to 3.409
Tenth percentile                3.304
Runs under 3.3                  4: 3.277, 3.278, 3.287 and 3.295
Seeds 1, 2 and 3                3.361, 3.362 and 3.378
=============================== =========================================

The four runs under 3.3 end in the testbench's own bound for a single run
(``six banks gave 3.295 hits a cycle, expected at least 3.3``) and in no
other failure. The case is run by ``make bench-six`` at seeds 1 to 3 only.
The spread follows the warm set drawn: on some draws more pages of a link
fall in one set than its four ways hold, and those keys keep missing.
