===========================
MASHHAD-ATC Design Review
===========================

1. Findings
===========

Before design work the plan was read against the block's requirements by
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. A second reading added five more
cases, S1 to S5. Every case held against the plan, and each is answered in
the design as now specified. Rows C1 to C4 are later changes to the
architecture, each with the case that called for it, and rows C5 to C11 the
review of the return columns (section 2). The table gives each
finding with its failing case, its severity, the fix or the reason for none,
and the test or run that checks it. Testbench runs are named by their
plusargs, and the twelve named runs passed on the RTL and testbench of commit
9384f3e. Runs marked planned do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Two banks finish lookups of one link on the same edge. The loser of the
       west arbitration has nowhere to wait, since a stall cannot reach the
       bank before its output register is overwritten, so a response and its
       credit are lost.
     - high
     - A return buffer of six entries for each bank at the west end, entered
       with a credit that the bank holds. Hit path of 9 cycles.
     - ``+test=collide`` (all links hitting two banks, one link hitting all
       banks, every DMA tag answered once), top placement and route with the
       return-path slack (planned)
   * - R2
     - A host withholds credits, and a second miss of its link finds the
       bank's only request slot busy. The bank stalls and every other link
       stalls behind it.
     - high
     - Each bank keeps an unsent list for each link and builds requests from
       the waiting file when the slot frees. The bank pipeline never waits for
       the west end.
     - ``+test=credits`` (unsent owners of every link in every bank, asked
       in 17 arrival orders of their slots), message model (Specification,
       section 15)
   * - R3
     - A ready level seen for several issue cycles draws several replay grants
       for one ready request. The extra grants leak output credits until the
       link hangs.
     - high
     - One ``crd_ready`` pulse for each request made ready, counted at the
       ingress for each link and bank.
     - ``+test=collide`` (many fills on one link), idle credit check at the
       end of every run
   * - R4
     - A user-mode or read-only request is outstanding, and a privileged or
       writing lookup of the same page parks on it and is replayed with the
       wrong rights.
     - high
     - The privileged bit is part of the key, the asked rights are stored with
       the translation, and a lookup needing more is an upgrade miss that asks
       for both.
     - ``+test=collide`` (upgrades, privileged lookups, read-only and
       no-execute pages), reference model
   * - R5
     - A walk's clear reaches the SRAM after a lookup has read the old tag.
       The marker leaves first, so the invalidation completion can precede a
       translated request that used the removed translation.
     - high
     - The marker leaves after the last clear is written and every earlier
       read has left the output stage. The set interlock (row C1) keeps reads
       and writes of one set apart.
     - pipeline model (Specification, section 15), ``+test=inval`` (lookups
       to the walked set in every cycle around the walk)
   * - R6
     - One link holds every way of a set pending while its drain is stalled,
       and another link's miss finds no victim.
     - high
     - At most one pending way for each link in a set. Completions behind an
       invalidation wait for its walk only, and only the invalidation
       completion waits for the drain.
     - ``+test=stall``, message model deadlock check
   * - R7
     - The core is reset alone while a link controller holds credits. The
       controller overflows the inbound queue, and the outbound counts restart
       at zero and are never granted again.
     - high
     - The link controllers are reset with ``rst_n``, and a reset of one link
       alone is outside the design. Unmatched completions are dropped and
       counted.
     - ``+test=reset`` (two runs, one from a random start state)
   * - R8
     - A reset of one side of the register crossing leaves the toggles
       unequal, so the last access is repeated or a phantom access is made.
       Answering during a core reset accepts a transfer in reset.
     - high
     - Each reset clears both halves of the handshake, ``reg_ack`` is withheld
       during a core reset, and the core reset lasts at least 16 ``clk``
       cycles.
     - ``+test=reset`` (each reset alone and both together, at every cycle of
       an access in flight)
   * - R9
     - A bit flips in a pending way. The next lookup of its key allocates
       another way, and the fill wakes only that way's requests, so the
       lookups parked on the first way are never replayed.
     - high
     - Waiting requests record link and set, and a fill wakes every waiting
       request of its link in its set. Bad ways are invalidated and become the
       next victim. ``INJECT`` reaches these paths from the ports.
     - ``+test=errors``
   * - R10
     - Translation requests take every outbound credit of a link, and the
       invalidation completion waits behind them while the host waits for the
       invalidation.
     - medium
     - Separate posted credits for invalidation completions, which pass
       translation requests.
     - ``+test=credits`` (an invalidation while request credits are
       withheld)
   * - R11
     - With the return buses in the spine, the cut at column 1 needed
       about 1,245 of about 1,366 usable tracks before clock, power and local
       routing.
     - medium
     - The return buses run over their row on M6. The worst spine cut carries
       about 650 signals.
     - first top-level global route with its congestion map (planned)
   * - R12
     - The link output queue was shorter than its credit loop under
       contention, which cost sustained throughput.
     - medium
     - 16 entries. The release path is one registered hop with no station,
       and the loop is 10 cycles without contention.
     - ``+test=workload`` (3.679 hits a cycle)
   * - R13
     - The top's queues, buffers and repeaters alone exceed the 17,000 cells
       that the requirements estimate for it.
     - medium
     - The top is sized from its storage, and the bank count from the first
       synthesis, which kept eight banks at about 218,000 cells.
     - atc_bank-synth-1, atc_top-synth-1
   * - R14
     - The SRAM band filled 143.6 of 149 um of the bank width and left the
       SRAM channels about 80% full before hold buffers.
     - medium
     - The register files left the band for the pin side, and the two SRAM
       channels grew to about 22 um.
     - first bank floorplan and global route (planned)
   * - R15
     - A link that streams one page sends every lookup to one bank, so page
       runs cannot reach 3.6 hits a cycle. The distinct-bank bound is 3.31.
     - medium
     - None in the design. The requirements' figures grow with the bank
       count, which only independent pages give, so the sustained workload
       draws pages independently. Page runs are measured without a target.
     - page-run figure of ``+test=workload`` (1.783 hits a cycle)
   * - S1
     - A host answers one request of a link with an error. Another lookup of
       that link, parked in the same set without a request of its own, is
       never woken, and its slot is lost.
     - high
     - Every outcome of a completion wakes every parked lookup of the link in
       the set. Those waiting on the key get status 2, and the others replay
       and ask for themselves.
     - ``+test=errors`` (error completion with a lookup of another key
       parked in the set)
   * - S2
     - A pending lookup inside a large page is overtaken by an invalidation of
       another 4 KB page of that region. The walk compares pages and misses
       it, and the old translation is stored after the invalidation has
       completed.
     - high
     - A walk marks stale every sent request of its link that any
       translation overlapping the invalidation could answer (row C4). A
       stale completion is discarded and asked again.
     - ``+test=inval`` (pending 2 MB page and an overtaking 4 KB
       invalidation)
   * - S3
     - A parity error in a pending tag frees the way. Its completion is then
       dropped and the parked lookup hangs, or a later request for the same
       key accepts the old completion.
     - high
     - Pending state, way and stale flag live in flops beside the owner's
       waiting slot. An owned way is never freed for an error, and the fill
       rewrites its tag after matching the owner's parked key.
     - ``+test=errors`` (parity error on a pending way, also with an
       overtaking invalidation)
   * - S4
     - A link's single invalidation engine waits for the drain while
       ``xreq_ready`` is low. A second invalidation cannot start, the inbound
       credits run out behind it, and the link deadlocks when its host waits
       for read completions.
     - high
     - A drain queue of four for each link, matching the advertised
       invalidate queue depth. The next walk starts at once, so completions
       wait for walks only.
     - ``+test=inval`` (four invalidations while the link is stalled),
       ``+test=stall``
   * - S5
     - A completion with R and W clear for a page that is not yet mapped is
       stored. After the host maps the page, retries keep failing until the
       entry is evicted.
     - medium
     - Such a completion is never stored. It is handled as an error
       completion, so a retry asks the host again.
     - ``+test=errors`` (page not present, then mapped)
   * - C1
     - Change after the review. In-flight tag writes were forwarded to the
       compare stage. Every tag write is a read-modify-write of a word that
       holds two ways, which makes forwarding long at 1 GHz and hard to prove.
     - n/a
     - An op does not read a set while an older op to it may still write it.
       Page runs are slower for it.
     - pipeline model, ``+test=collide`` (one key on every link in
       consecutive cycles), ``+test=inval`` (walked set), page-run figure of
       ``+test=workload``
   * - C2
     - Change after the review. Four links offer a lookup every cycle. A
       return-buffer head that waits for a busy link arbiter holds back the
       responses of other links behind it and the bank's return credits, so
       the bank stalls. The sustained workload gave 3.254 hits a cycle.
     - high
     - Each return buffer offers its two oldest entries. A second entry may
       pass only a first entry of another link, and a walk-done marker leaves
       only as the first entry, so order per link and bank is kept.
     - ``+test=workload`` (3.679 hits a cycle), ``+test=collide``,
       ``+test=inval`` and ``+test=stall`` (markers behind reordered
       entries), ``+test=inval`` (markers of an idle link second behind
       other links' responses, atc_top-marker-1), ``+test=stall`` (a second
       entry of every link in every bank passes a waiting first entry,
       atc_top-mutants-1)
   * - C3
     - Change after the review. A set holds more keys than ways. Another miss
       evicts a just-filled way before the replay that the fill woke has read
       it, and the key is asked for again and again. In ``+test=collide`` a
       link answered nothing for about 4,500 cycles.
     - high
     - The owner of a stored fill stays, marked filled, until its own replay
       has read the way. A filled way is never a victim, and its release
       wakes the link's other lookups parked in the set.
     - ``+test=collide``, ``+test=random +seed=23``, pipeline model
   * - C4
     - Change after the review. A walk marked every sent request of its link
       stale. When a host answers more slowly than its invalidations arrive,
       every completion is discarded and the link's misses never complete. In
       ``+test=random +seed=1`` link 1 answered nothing for 3,000 cycles with
       45 lookups outstanding.
     - medium
     - None in this design. The limit is stated as a condition on the host.
       Narrowing the marking to the function, PASID and 512 GB region of
       each request would confine it, and is left for a later change.
     - ``+test=random +seed=1`` restarts its progress check at each
       invalidation of the link, so the limit is seen there and not failed
   * - C5
     - Return columns. A hit of bank 3 or 7 is written in column 3, whose
       buffers stand east of x = 490.56 um. Between edges 7 and 8 its
       status crosses to the west end, the grant comes back and the merged
       word crosses again. With the route of Specification, section 13.2
       (580 um, 307 ps)
       the three crossings and 100 ps of clock-to-output take 1,021 ps of the
       970 ps left after uncertainty, before the arbitration, the selects,
       the four column ORs and the link queue's setup. Even from the column's
       west edge (about 470 um) the wires and the register take 847 ps. The
       ATS word crosses twice from the pick registers, which with the
       register takes 714 ps.
     - high
     - A station in each column (Specification, sections 3.2 and 6.3). Each
       column registers its share of every link's return word at the grant
       edge (edge 8) and of its ATS word at the pick edge, and the chain ORs
       the registered words west. The link queue pushes column 0's word at
       edge 9, and the ATS output register loads one cycle after the pick.
       The grant cycle crosses the spine twice (614 ps of wire from
       column 3) and each word cycle once. Grants are still counted for the
       drain snapshot at the grant, and a word in a station keeps its link
       credit. A completion that is ready in the cycle after a pick waits
       one cycle. An uncontended hit takes 10 cycles and the link credit
       loop 11. The stations add 2,280 flip-flops and 32 clock gates, and
       the top's synthesized netlist grew from 59,794 to 67,152 cells with
       buffers and ties aside, over the specification's 60,000. Open on
       timing until a placed and routed top measures both cycles, which
       also need rows of their own among the budgets. The grants are now
       registered at the west end (atc_return_arbiter), so the status
       crosses in one cycle and the grants in the next, and the arbiter
       takes its grants in flight out of each buffer's three-entry view
       (Specification, section 3.2). An uncontended hit takes 11 cycles.
     - ``+test=workload`` on commit 3651608 (10 cycles, 3.672 hits a cycle)
       and the other named runs, which passed; a probe beside the testbench
       on commit 2f0aa5d saw 8 walk markers taken while a word of their link
       stood in a station (``+test=inval``) and 3 completions wait behind a
       pick (``+test=inval``, ``+test=random +seed=23``);
       ``scripts/xcheck.sh rtl``; ``make top-synth``. atc_top-route-11: with
       the stations the worst slack after the tree went from -276.1 to
       -204.9 ps and -237.2 ps on the global route, with the columns where
       the placer puts them. The grant cycle itself stays the top's worst
       path (status, rotating pick, grant, pop), and with the columns moved
       to their partitions it missed by 851.9 ps. With the registered
       grants, ``+test=workload`` on commit 06d3fc7 gave 11 cycles and
       3.674 hits a cycle, and the other named runs passed. On the routed
       top of atc_top-route-12 no return-path endpoint is among the 13
       that miss setup at SS (worst -41.3 ps, on a request bus), so the
       row is closed on setup; the return buffers' hold misses at FF
       (-28.5 ps) stay open with the top's slack.
   * - C6
     - Return columns. Responses of one link from several banks in one
       cycle, both banks of one column among them, a head and a second entry
       of one buffer leaving for two links together, and a walk marker taken
       at a head while the second entry leaves.
     - none
     - None needed. Each link's grants are one-hot, and a second entry is
       granted only when no head of its link is offered, so at most one term
       of each column's AND-OR is set for a link. The RTL before and after
       the change gave the same value at every port in every cycle of the
       twelve runs and of the added cases.
     - ``+test=workload`` (two or more heads of one link offered in about
       1,000 cycles for each link, both banks of one column in 856),
       ``+test=collide`` (every link into both banks of each column),
       ``+test=stall`` (a marker beside a leaving second entry, twice)
   * - C7
     - Return columns. A link queue holds 15 entries and its output register
       one, and ``xreq_ready`` stays low while the return buffers keep
       pushing into it.
     - none
     - None needed. The ingress spends one of the link's 16 credits on every
       response, so a push always finds room. The output register loads
       only when it is empty or transfers in the same cycle, so a low ready
       neither drops nor repeats a word.
     - Pool probe at the start and end of every run (20 lookups taken with
       ``xreq_ready`` low), ``+test=stall``, ``+test=collide`` (one link
       stalled in each round of the return-column case). Every link queue
       reached 15 entries and none was pushed while full.
   * - C8
     - Return columns. A core reset strikes while the return buffers hold
       hits, the ATS slots hold requests and a link queue is full. The banks
       leave reset two cycles after the west end, and slot data stay in
       registers without reset. The resets of ``+test=reset`` met the
       columns nearly empty, with at most one return entry and no ATS slot
       at any of the 38 core resets of either run.
     - low
     - None needed in the design. The buffer counts, slot flags and credit
       counts are cleared on both sides, and the banks restart with full
       credits. A case was added that resets with 3 to 6 return entries, all
       32 ATS slots and a full link queue, offers lookups from the first
       cycle that takes them, and checks that no stale word or request
       leaves and that the pools are those after power-up.
     - ``+test=reset`` (both runs), core reset with full return columns
   * - C9
     - Return columns. Two entries leave one return buffer in a cycle and
       the bank reuses the credits at once, an ATS slot is freed and filled
       again, and a link credit comes back while the link queue is full.
     - none
     - None needed. The second return credit waits in the buffer's owed
       count (at most 2 in any run once reset had acted), an ATS slot is
       filled again only after its credit has reached the bank, and no slot
       was written while full.
     - ``+test=workload`` (421 double takes), ``+test=collide`` (misses of
       every link in both banks of each column released together, each
       asked once), idle pool check at the end of every run
   * - C10
     - Return columns. Uncontended hit latency and the sustained rate with
       four links offering a lookup every cycle.
     - none
     - None needed in the RTL. Grants and pushes fall in the same cycles as
       before, so a hit takes 9 cycles and the sustained rate is unchanged.
       The timing of that cycle is row C5. Note that the link queue has no
       bypass, unlike Specification, sections 3 and 3.2. A response
       written at edge 8 reaches the output register from the queue at
       edge 9.
     - ``+test=workload`` (9 cycles, 3.671 hits a cycle)
   * - C11
     - Return columns. A head waits behind the rotating grants of its link,
       and hits of one link to one bank must leave in order. No run checked
       that order, because the reference model matches responses by tag. A
       change that offers and grants second entries ahead of first entries of
       their own link passed ``+test=workload`` and ``+test=random +seed=1``.
     - low
     - None needed in the design. The grants are those of one rotating 8:1
       select, and no head waited more than 6 cycles. The order of hits of
       each link and bank is now checked at the west ports while every
       lookup is a hit by construction, and that change fails it.
     - ``+test=collide`` (3,190 hits checked), ``+test=columns`` (the
       return-column case alone)

2. Later Changes
================

Any later change to the architecture gets the same review before it is built,
and its findings are added to this table.

The return columns (Specification, section 3.2) were reviewed after
they were built, on the RTL of commit b966eda. Each case was worked through
the RTL cycle by cycle and then run. The port values of the twelve runs and of
the added cases were compared in every cycle between the RTL before the
change (commit 241dde1) and after it, and were equal. The counts of rows C6 to
C11 come from probes of the return buffers, link queues and ATS slots that
were compiled beside the testbench for the review and are not part of it. The
added cases run inside ``+test=collide`` and ``+test=reset``, and the twelve
named runs passed with them. Row C5 is computed from the budgets of
Specification, section 13.2 and was not run on a placed design.
