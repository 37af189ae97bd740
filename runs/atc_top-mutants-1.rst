atc_top-mutants-1: return arbiter and ATS builder survivors
==========================================================

The mutants check of the top (``signoff run signoff/atc_top.toml --only
mutants``, the run of ``make mutants``) caught 24 of 30 mutants over all
modules on commit 1d2d950 and failed its bar of 26. Four survivors are
listed in signoff/pending (weakness-top-mutants). Two were new::

    2,all,survived,,"rtl/top/atc_return_arbiter.sv:114: u_return_arbiter.next_marker[3] inverted in '~next_marker[b]', in the logic of u_return_arbiter.g_link[3].next_request"
    6,all,survived,,"rtl/bank/atc_bank_oldest.sv:15: bit 1 of 'request & older[index]' stuck at 0 in '|(request & older[index])', in the logic of g_bank[5].u_bank.u_ats.g_oldest[3].u_oldest.oldest (Yosys's $reduce_or, pin A, bit 1 of 16)"

Both mutants were applied by hand to a scratch copy of the RTL outside the
repository, each switched on by a plusarg and placed by bank and link, so
that one build served every case below. The copy was not committed.

1. Second entries in the return buffers
---------------------------------------

Mutant 2 changes what bank 3 offers to link 3's arbiter as its second
entry. A response of link 3 behind a waiting first entry of another link is
not offered, so it leaves only once that entry has gone, and a walk-done
marker of link 3 in that place is offered as a response. Specification
section 3.2 has the arbiter take such a second entry whenever its link has
no first entry, and lets a marker leave only as the first entry. The
marker case is what ``markers_behind_heads`` (atc_top-marker-1) reaches,
but only when the streams happen to leave a marker second behind a waiting
entry. Since that record the draw has moved and the inval run no longer
meets the case in bank 3 for link 3.

The new case ``second_entries`` (``+test=stall``) places the entry by
construction. In bank b, four hits of link n hold a hit of link m at the
set interlock, while m streams hits into banks b + 1 and b + 2, so the held
hit reaches m's arbiter beside the stream and waits there in one phase of
the rotation. A hit of link l to another set of b follows it into the
buffer. Link l has nothing else outstanding, so its word must load the
``xreq`` register no later than m's. Each link and bank is run with two
delays of the held hit, one cycle apart, and one of them must show the
pass. A probe bound into ``atc_return_arbiter`` (not committed) counted
exactly one cycle with a second entry of the link behind another link's
waiting first entry in each of the 32 pairs.

With the mutant on, the stall run failed::

    BENCH FAIL cycle 8574: second entries: the hit of link 3 in bank 3 never left ahead of the earlier hit of link 0 in 2 delays

The same inversion placed in each of the other 31 pairs of bank and link
failed ``+test=second_entries`` with the line for its own pair.

2. Arrival order of unsent owners
---------------------------------

Mutant 6 drops slot 1 from the older slots that one slot of link 3 in bank
5 checks in the ATS builder's oldest search. In the mutated netlist that is
the OR term whose own-slot bit is a constant zero at position 7, which
makes slot 7. Both slots are then flagged oldest when slot 1 is the oldest
unsent owner and slot 7 the next, and the encoded index picks slot 7 first,
against specification section 5.3.

``unsent_owner_order`` ran link 1 in bank 5 and link 2 in bank 0. It now
runs eight rounds in which every link works in a bank of its own, so that
each link meets each bank once, with the bound of 156 cycles and the order
check unchanged. That alone did not catch the mutant. A lookup takes the
lowest free slot, every slot is held, and a freed slot is taken again at
once, so the slots are reused in the order in which they were asked. The
arrival order is then a fixed cycle, and slot 1 is always followed by the
same slot. The extended rounds with the mutant placed at slot 7 passed.
With answers 6 to 30 cycles late the rounds caught the stuck bit at a few
slots only (2, 11 and 14 at 250 cycles of load, 3 and 13 at 1,000), and
not at slot 7.

The new stage ``owner_orders`` (``+test=credits``) sets the arrival order.
Each link takes all 16 of its slots in every bank with its ``np`` credits
withheld, and the host grants exactly as many credits as owners wait. Their
completions are held and then released one slot at a time in every bank,
18 cycles apart in a bank, each followed by a new miss that takes the freed
slot. The 16 orders are the zigzag paths k, k+1, k-1, k+2, ... of the 16
slots and their reverses, so each slot arrives directly after every other
slot once. A probe of the oldest search (not committed) saw 233 of the 240
ordered pairs asked directly one after the other for link 3 in bank 5. A
late completion swaps neighbours now and then, so a few pairs are missed.
A gap of 10 cycles gave 163 pairs in 9,235 cycles against 10,430.

With the mutant on, the credits run failed::

    BENCH FAIL cycle 18843: unsent owners: 1 of 272 lookups of link 3 in bank 5 asked after a lookup accepted later

The same stuck bit at the other slots of link 3 in bank 5 failed 14 of 15
(slots 2 to 15, run as ``+test=owner_orders``). At the even slots the two
flags encode as a third slot, and requests went out that no lookup
needed. At slot 0 the two flags encode as slot 1,
which is the right pick, so nothing changes at the ports. Slot 7 failed in
all 32 pairs of bank and link.

3. Bench and mutants
--------------------

The bench passed 16 of 16 items at the top and 15 of 15 at the bank, with
unchanged figures (3.674 hits a cycle, latency 11, worst 34 under load).
``make bench-six`` passed (3.361, 3.362 and 3.378 hits a cycle, worst
unsent-owner wait 112 cycles). The mutants check then passed::

    2,all,caught,test=stall,...
    6,all,caught,test=credits,...
    PASS  mutants      2 of 2 items passed, 1350 s

The survivors are numbers 8, 11, 20 and 28 over all modules and 108 in
control logic, all listed in signoff/pending.

The table gives the figures before and after. The mutant counts before
come from the landing checks on 7c9289b, whose RTL and bench are those of
1d2d950. Run times were taken with six runs in parallel on a machine shared
with other jobs, so the cycle counts are the better measure. All runs
together took 49 s on 1d2d950 and 53 s on this change, minutes apart.

=============================== ============== ==============
Figure                          1d2d950        This change
=============================== ============== ==============
Mutants caught, all             24 of 30       26 of 30
Mutants caught, control         19 of 20       19 of 20
``+test=credits`` cycles        8,790          19,397
``+test=credits`` run time      1.8 s          5.0 s
``+test=stall`` cycles          6,821          9,396
``+test=stall`` run time        1.3 s          1.4 s
=============================== ============== ==============

The two runs add about 3 s to the bench. The slot orders take 10,455
cycles of the credits run, because every completion of a link crosses its
inbound queue and each order waits for all its requests, and a gap that
keeps the orders exact does not shorten it much. Gate-level runs, coverage
and the bank's mutants were not run.
