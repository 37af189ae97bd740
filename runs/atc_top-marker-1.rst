atc_top-marker-1: walk markers second in a return buffer
========================================================

The mutants check in the sign-off of atc_top-route-12 left one survivor in
the return arbiter, number 1 of its draw::

    1,all,survived,,"rtl/top/atc_return_arbiter.sv:114: u_return_arbiter.next_marker[3] inverted in '~next_marker[b]', in the logic of u_return_arbiter.g_link[3].next_request"

With the bit inverted, link 3's arbiter may grant the second entry of bank
3's buffer when it is a walk-done marker of link 3 behind a first entry of
another link. The specification (sections 3.2 and 6.2) lets a marker leave
only as the first entry of its buffer, where the invalidation engine of its
link takes it. No run of the bench put a marker second behind another
link's first entry while its own link had no first entry to take, so no
run could tell the two apart.

1. The case
-----------

``markers_behind_heads`` in ``tb/atc_tb.sv`` runs at the end of
``+test=inval`` and alone as ``+test=markers``. The bench already has the
twelve runs that sign-off allows, so the case joined an existing run
instead of a list entry of its own. Two keys of every link in every bank
are warmed, each in a set of its own. Each link in turn then has eight
range-0 invalidations of random pages walked, at most four outstanding,
while it has no lookup outstanding and the other three links offer a
lookup every cycle over all their keys. Markers then reach buffers that
hold responses of the other links, which wait whenever their link's
arbiter grants another bank first. The case checks at the ports that the
walking link transfers no translated request, that every invalidation
completes, and that hits of one link to one bank keep their order.

The case does not place a marker second in a given bank by construction.
A probe bound into ``atc_return_arbiter`` beside the testbench (not
committed, since the bench reads no signal inside the design) counted the
cycles in which a marker stood second behind another link's first entry
while its own link had none. The inval run had none before the case and
103 during it, in 30 of the 32 pairs of link and bank (link 2 in bank 2
and link 3 in bank 1 were missed), 4 of them in bank 3 for link 3. Four
seeds of ``+test=markers`` missed one to three pairs each and reached
bank 3 for link 3 every time. Of the 256 markers of ``+test=markers``
(seed 1), 74 arrived second behind a waiting entry and 9 third, and 113
found their buffer empty.

2. The mutant by hand
---------------------

The drawn mutant was applied to a scratch copy of the RTL, inverting
``~next_marker[b]`` on line 114 for link 3 and bank 3 only, as the check
draws it. A second copy inverted it for every link and bank. Neither copy
was committed. The granted marker left on the link's ``xreq`` port as a
word of zeros, and the invalidation never completed, so every run below
ended at the watchdog::

    link 3, bank 3, +test=inval
    BENCH FAIL cycle 33096: link 3: xreq for tag 0000 that is not outstanding (00000000000000000000)
    BENCH FAIL cycle 59999: watchdog: test inval still running after 60000 cycles

    link 3, bank 3, +test=markers
    BENCH FAIL cycle 12310: link 3: xreq for tag 0000 that is not outstanding (00000000000000000000)

    every link and bank, +test=inval
    BENCH FAIL cycle 21362: link 0: xreq for tag 0000 that is not outstanding (00000000000000000000)

The inversion for every link and bank also fails ``+test=stall`` and
``+test=collide``.

3. Bench and mutants
--------------------

The bench was run on the unchanged RTL at both levels (``signoff run
--only lock,design,bench``, 4 cores). Every item passed, 16 of 16 at the
top and 15 of 15 at the bank, and the figures did not move::

    PASS  bench        16 of 16 items passed, 91 s
    figures: bench_workload_start_ns=2825 bench_workload_end_ns=12825 bench_hits_per_cycle=3.674 bench_hits_per_cycle_page_runs=1.821 bench_hit_latency_load_max_cycles=34 bench_hit_latency_cycles=11

The mutants check of the top (``signoff run signoff/atc_top.toml --only
mutants``, the run that ``make mutants`` wraps, 4 cores, 19 minutes) then
caught mutant 1 in the inval run, with the same line as the scratch copy,
and passed with 27 of 30 mutants caught over all modules (3 of them by
hanging) and 18 of 20 in control logic::

    1,all,caught,test=inval,"rtl/top/atc_return_arbiter.sv:114: u_return_arbiter.next_marker[3] inverted in '~next_marker[b]', in the logic of u_return_arbiter.g_link[3].next_request"
    PASS  mutants      2 of 2 items passed, 1171 s

The survivors are numbers 12, 20 and 26 over all modules and 91 and 101 in
control logic. Number 26 (a write enable of link 3's queue) was caught in
one earlier mutants run of the build folder and survived in another.

The table gives the figures before and after the case. The mutants
figures before are those of the sign-off of atc_top-route-12, the others
those of the last bench run of the top in the build folder. The
simulation times were taken on a machine shared with a running physical
flow.

==================================== ============== ===================
Figure                               Before         After
==================================== ============== ===================
Mutant 1 (link 3, bank 3)            survived       caught (inval)
Mutants caught, all and control      26/30, 18/20   27/30, 18/20
``+test=inval`` cycles               21,290         35,791
``+test=inval`` CPU time             2.2 s          4.4 s
RTL simulation of all runs           23.7 s         30.7 s
==================================== ============== ===================

The gate-level runs, coverage, lint, the four-state check and the bank's
mutants were not run, and the probe's counts come from the RTL only.
