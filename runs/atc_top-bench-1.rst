atc_top-bench-1: sustained workload, latency under load and limit cases
=======================================================================

The workload run of the testbench (``+test=workload``) measured 2,000 cycles
on 64 keys a link, each alone in its set, with 30% writes and 10% executes.
Its hit latency came from spaced lookups in an idle design only. The run now
follows the Interface Specification, section 9.2: 256 read keys a link
(function 0, PASID 1, random distinct pages, at most four warm keys to a
set), a host that answers after 100 cycles with 16 credits of each kind, and
a 10,000-cycle window that opens 100 cycles after the traffic starts. The
page-run window has the same length. The bench was run in Verilator on the
RTL of commit 6639b82 (signoff 1.6d, ``--only lock,design,bench`` on both
levels), and the long window by hand with the same build.

1. Latency under load
---------------------

A monitor on the ports records every status-0 hit with its link, bank and
set, the edge that accepted it at ``lkup_*`` and the edge that loaded the
``xreq`` output register. It reads no signal inside the design, so the run
is the same on netlists. The sustained window gave the distribution below.

======= ======= ======
Cycles  Hits    Share
======= ======= ======
9         1,120   3.0%
10        6,727  18.3%
11        8,858  24.1%
12        7,347  20.0%
13        4,739  12.9%
14        2,994   8.2%
15        1,887   5.1%
16-20     2,755   7.5%
21-33       309   0.8%
======= ======= ======

The worst hit in the window took 33 cycles (``hit_latency_load_max_cycles``),
and 43 in the 5,000,000-cycle window. A hit is taken to have met no
contention when every other lookup of its link or its bank that was in
flight in the nine edges after its acceptance kept the idle latency of
9 cycles, none of its bank was accepted in the same cycle, and none of its
set within two cycles. Under the sustained load no hit of the window meets
this, because every link has a queue at its ingress. In the whole run 256 of
54,741 hits met no contention, all of them the spaced lookups, at 9 cycles,
so ``hit_latency_cycles`` stays 9 against the specification's limit of 11.

The bound is a plusarg. Run once with ``+latency_bound=8``, the workload
failed on every one of the 256 hits, as intended::

    BENCH FAIL cycle 22949: hit of link 0 to bank 0 set e1 accepted at 2016 met no contention and took 9 cycles, the bound is 8
    BENCH FAIL cycle 22949: hit of link 1 to bank 1 set 99 accepted at 2016 met no contention and took 9 cycles, the bound is 8
    BENCH FAIL (256 errors)

2. Precision of the rate
------------------------

The count of a 10,000-cycle window resolves 0.0001 hits a cycle, but the
page draws of one seed move the figure. Ten batches of 1,000 cycles give a
standard error of 0.0113. A window of 5,000,000 cycles (``+window=5000000``,
12 minutes) gave 3.6664 hits a cycle with a standard error of 0.0004 over ten
batches, so the rate is 3.666 to its third digit. The bench keeps the
10,000 cycles of the specification to stay within its 40-second budget, and
its 3.674 lies within one standard error of the long figure.

3. Return arbiter rotation
--------------------------

The mutant that inverts one OR of the rotation mask ``after_last`` in link
2's queue (rtl/top/atc_link_queue.sv line 62) survived the bench. Section 3.2
of the specification gives the arbiters a rotating order, so a bank that
offers a first entry is passed by each other bank at most once. The stall
run now streams one lookup a cycle of each link to two banks (0 and 1, or 6
and 7) while one lookup to a third bank (7 or 0) is held back in that bank.
No more than seven later responses of the link may pass it.

The first version held the lookup back with one lookup of each other link to
the same bank, accepted in the same cycle. The held-back lookup then waited
at the issue stage, the whole stream of its link moved back a cycle with it,
and it met no other bank at the arbiter, so the mutant survived a second
mutants run. The other links' lookups now go to the same set and are
accepted two to four cycles earlier, so that the held-back lookup is issued
on time and waits at the set interlock inside its bank. The RTL then gives
at most 2 later responses ahead of it. A local copy of atc_link_queue.sv
with the OR inverted at each of the seven positions (not committed) failed
the stall run every time::

    BENCH FAIL cycle 5665: rotation: link 2 response from bank 0 passed by 32 later responses of banks 6 and 7
    BENCH FAIL cycle 5461: rotation: link 2 response from bank 7 passed by 32 later responses of banks 0 and 1

4. Limit cases
--------------

Three limits that the specification states were shown from the ports, each
as a case that passes against the documented behaviour and prints what it
shows.

======================= ======== ==================================================
Limit                   Run      Printed
======================= ======== ==================================================
event backlog of 15     errors   a walk cleared 48 uncorrectable ways in sets 59
                                 to 64 of bank 6, UNCORRECTABLE counted 36, 12 lost
stale marking by a walk inval    6 invalidations of other functions made link 0 ask
                                 7 times for one key, whose lookup waited 1,767
                                 cycles; a link 1 miss took 284 cycles meanwhile
INJECT reach            errors   fields 0 to 3 give 0/0, 2/0, 0/1, 0/0
                                 corrected/uncorrectable reads; only stored bit 0
                                 and bits 0 and 1 of the 54 are ever flipped
======================= ======== ==================================================

The backlog case fills 12 consecutive sets with translations that carry a
double error, one inject command a fill, while every link's output credits
are held at a stalled ``xreq`` port so that no replay reads them first. The
INJECT case can only show that no field reaches another bit. Single errors
at stored bits 1 to 53 need a wider inject field in the RTL.

The INJECT case also writes the unused bits 3 and 31 to 8. The register
reads them back (0xFFFFFF08), where the Interface Specification, sections 5.2
and 5.4, has them read zero, so the errors run fails at both levels. It is
listed in signoff/pending. With no mutant on, the mutants check needs every
run to pass, so it now stops with an error::

    ERROR mutants      0 of 1 items passed, 219 s
            error run: with no mutant on, run test=errors,saturate of atc_tb does not pass on the RTL as Yosys reads it

For a measurement only, the mutants check was run on an uncommitted copy of
commit 6639b82 in which that one read compares bits 7 to 0. It caught 28 of
the 30 mutants drawn over all modules and 17 of the 20 in control logic, and
the stall run now catches the rotation mutant (number 22)::

    22,all,caught,test=stall,"rtl/top/atc_link_queue.sv:62: 'below[b-1] | bits[b-1]' inverted ..."

The survivors are numbers 11 (a syndrome bit of bank 7), 19 (bit 1 of the
saturated uncorrectable backlog of bank 2), 91, 101 and 109. The backlog case
bounds its count from the specification (16 to 48) and so does not see the
backlog saturate at 13 instead of 15.

5. Figures
----------

The figures before and after the change are listed below.

================================= ============ ====================
Figure                            Before       After
================================= ============ ====================
``hits_per_cycle``                3.671        3.674
``hits_per_cycle_page_runs``      1.581        1.716
``hit_latency_cycles``            9            9
``hit_latency_load_max_cycles``   none         33
RTL simulation of all runs        12.5 s       18.7 s
Bench runs passing (top)          12 of 12     11 of 12
Mutants caught, all and control   27/30, 17/20 28/30, 17/20 (copy)
================================= ============ ====================

The gate-level runs (gatesim) were not made, since this work built no
netlist. Coverage was not run.
