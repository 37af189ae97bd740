===========================
MASHHAD-ATC Design Review
===========================

1. Findings
===========

Before design work the plan was read against the block's requirements by
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. A second reading added five more
cases, S1 to S5. Every case held against the plan, and each is answered in
the design as now specified. The table gives each finding with its failing
case, its severity, the fix or the reason for none, and the test or run that
checks it. Runs marked planned do not exist yet. Testbench runs are named by
their plusargs.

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
     - ``+test=return_collide`` (planned), top placement and route with the
       return-path slack (planned)
   * - R2
     - A host withholds credits, and a second miss of its link finds the
       bank's only request slot busy. The bank stalls and every other link
       stalls behind it.
     - high
     - Each bank keeps an unsent list for each link and builds requests from
       the waiting file when the slot frees. The bank pipeline never waits for
       the west end.
     - ``+test=np_hold`` (planned), message model (planned)
   * - R3
     - A ready level seen for several issue cycles draws several replay grants
       for one ready request. The extra grants leak output credits until the
       link hangs.
     - high
     - One ``crd_ready`` pulse for each request made ready, counted at the
       ingress for each link and bank.
     - ``+test=fill_storm`` (planned), idle credit check at the end of every
       run (planned)
   * - R4
     - A user-mode or read-only request is outstanding, and a privileged or
       writing lookup of the same page parks on it and is replayed with the
       wrong rights.
     - high
     - The privileged bit is part of the key, the asked rights are stored with
       the translation, and a lookup needing more is an upgrade miss that asks
       for both.
     - ``+test=rights`` (planned), reference model
   * - R5
     - A walk's clear reaches the SRAM after a lookup has read the old tag.
       The marker leaves first, so the invalidation completion can precede a
       translated request that used the removed translation.
     - high
     - The marker leaves after the last clear is written and every earlier
       read has left the output stage. The set interlock (row C1) keeps reads
       and writes of one set apart.
     - pipeline model (planned), ``+test=walk_race`` (planned)
   * - R6
     - One link holds every way of a set pending while its drain is stalled,
       and another link's miss finds no victim.
     - high
     - At most one pending way for each link in a set. Completions behind an
       invalidation wait for its walk only, and only the invalidation
       completion waits for the drain.
     - ``+test=link_stall`` (planned), message model deadlock check (planned)
   * - R7
     - The core is reset alone while a link controller holds credits. The
       controller overflows the inbound queue, and the outbound counts restart
       at zero and are never granted again.
     - high
     - The link controllers are reset with ``rst_n``, and a reset of one link
       alone is outside the design. Unmatched completions are dropped and
       counted.
     - ``+test=reset`` (planned)
   * - R8
     - A reset of one side of the register crossing leaves the toggles
       unequal, so the last access is repeated or a phantom access is made.
       Answering during a core reset accepts a transfer in reset.
     - high
     - Each reset clears both halves of the handshake, ``reg_ack`` is withheld
       during a core reset, and the core reset lasts at least 16 ``clk``
       cycles.
     - ``+test=reg_reset`` (planned)
   * - R9
     - A bit flips in a pending way. The next lookup of its key allocates
       another way, and the fill wakes only that way's requests, so the
       lookups parked on the first way are never replayed.
     - high
     - Waiting requests record link and set, and a fill wakes every waiting
       request of its link in its set. Bad ways are invalidated and become the
       next victim. ``INJECT`` reaches these paths from the ports.
     - ``+test=inject`` (planned)
   * - R10
     - Translation requests take every outbound credit of a link, and the
       invalidation completion waits behind them while the host waits for the
       invalidation.
     - medium
     - Separate posted credits for invalidation completions, which pass
       translation requests.
     - ``+test=invalidate +np_hold`` (planned)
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
     - ``+test=sustained`` (planned)
   * - R13
     - The top's queues, buffers and repeaters alone exceed the 17,000 cells
       that the requirements estimate for it.
     - medium
     - The top is estimated at about 30,000 cells. The bank count is set from
       the first synthesis.
     - first synthesis of each level (planned)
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
     - ``+test=sustained +page_run=64`` (planned)
   * - S1
     - A host answers one request of a link with an error. Another lookup of
       that link, parked in the same set without a request of its own, is
       never woken, and its slot is lost.
     - high
     - Every outcome of a completion wakes every parked lookup of the link in
       the set. Those waiting on the key get status 2, and the others replay
       and ask for themselves.
     - ``+test=error_fill`` (planned)
   * - S2
     - A pending lookup inside a large page is overtaken by an invalidation of
       another 4 KB page of that region. The walk compares pages and misses
       it, and the old translation is stored after the invalidation has
       completed.
     - high
     - A walk marks every sent request of its link stale, whatever its page.
       A stale completion is discarded and asked again.
     - ``+test=inv_large`` (planned)
   * - S3
     - A parity error in a pending tag frees the way. Its completion is then
       dropped and the parked lookup hangs, or a later request for the same
       key accepts the old completion.
     - high
     - Pending state, way and stale flag live in flops beside the owner's
       waiting slot. An owned way is never freed for an error, and the fill
       rewrites its tag after matching the owner's parked key.
     - ``+test=inject_pending`` (planned)
   * - S4
     - A link's single invalidation engine waits for the drain while
       ``xreq_ready`` is low. A second invalidation cannot start, the inbound
       credits run out behind it, and the link deadlocks when its host waits
       for read completions.
     - high
     - A drain queue of four for each link, matching the advertised
       invalidate queue depth. The next walk starts at once, so completions
       wait for walks only.
     - ``+test=inv_drain`` (planned)
   * - S5
     - A completion with R and W clear for a page that is not yet mapped is
       stored. After the host maps the page, retries keep failing until the
       entry is evicted.
     - medium
     - Such a completion is never stored. It is handled as an error
       completion, so a retry asks the host again.
     - ``+test=not_present`` (planned)
   * - C1
     - Change after the review. In-flight tag writes were forwarded to the
       compare stage. Every tag write is a read-modify-write of a word that
       holds two ways, which makes forwarding long at 1 GHz and hard to prove.
     - n/a
     - An op does not enter the SRAM stage while an older op to its set may
       still write it. Page runs are slower for it.
     - pipeline model (planned), ``+test=walk_race`` (planned), page-run
       figure of ``+test=sustained +page_run=64`` (planned)

2. Later Changes
================

Any later change to the architecture gets the same review before it is built,
and its findings are added to this table.
