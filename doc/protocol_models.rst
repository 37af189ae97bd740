15. Protocol Models
===================

Two Murphi models check the miss, fill, replay and invalidation protocol of a
bank at the smallest size at which requests collide. ``model/atc_messages.m``
follows the messages between the DMA side, one bank, the invalidation engine
and the host of a link, and treats a message that its receiver does not expect
as an error. ``model/atc_pipeline.m`` follows the bank pipeline cycle by cycle
with its tag words, translation ways, owner flops and waiting slots, and has
only the stalls of sections 6 and 7.

Both models hold a stored translation for every lookup of its link that is
parked in the set when the completion is stored (section 5.7). The owner
stays in place, marked filled, and the other parked slots of the link and set
become readers of the way. The way counts as owned until the last of these
holders has replayed. A walk that clears the way releases the owner and
leaves the readers. An owner is marked sent only when its request has been
sent on ``atsreq``, and a completion that finds its owner not yet sent is
dropped (sections 5.3 and 5.4).

Both models keep the arrival order of each link's slots as a rank among its
valid slots. A lookup that takes a slot is the youngest, and a replay keeps
the rank of its slot. A miss of a link that owns or holds no way in the set
takes a way only when no older slot of its link is valid there. Otherwise it
parks ready with waits-on-key clear, and when it was the last holder of a
way it wakes the link's parked slots in the set as a fill does (section 5.7).

``make model`` runs both with Rumur through ``scripts/run_models.sh``, outside
CI. The verifier that Rumur generates is compiled with ``cc -O2 -mcx16
-pthread`` and checks each configuration on 4 threads within a limit of five
minutes. Fields that a state does not use (a free slot, an invalid way, an
empty queue entry or pipeline register) are left undefined, so that states
that differ only there are stored once.

15.1 Message Model
------------------

A lookup, a replay, a fill and a walk are each one step of the bank. The host
answers a translation request from its page table as it stands, and posts an
invalidation when it changes a page. An invalidation may pass completions on
the link but never another invalidation, and a completion never passes an
invalidation. Pages 0 and 1 of link 0 may start as one large page, which any
change of either page splits. Link 1 makes read lookups of one key of the same
set, so it competes for the ways and can hold one of them. A replay grant
may take any ready slot of its link, which includes the oldest-first order
of the bank.

The request of a link 0 owner leaves the bank for the link's ATS slot, which
holds one request. It waits there until the controller grants an ``np``
credit, which may happen at any later step, and is then sent on ``atsreq``.
The owner is marked sent and the host answers in the same step. A host that
does not conform may also send a completion for a key of link 0 for which it
holds no request on ``atsreq``. Such a completion reaches the bank in the step
in which it is sent, so it can meet an owner whose request still waits in the
ATS slot.

The budgets in the table end every run.

========================== ===== =================================================
Item                       Size  Note
========================== ===== =================================================
banks, sets, ways          1,1,2 the tag word of the set
links                      2     link 0 with a host that remaps, link 1 without
waiting slots              2     per link
keys                       3     pages 0 and 1 of link 0, page 0 of link 1
page table versions        3     two remaps of link 0, one page or all pages each
lookups                    2, 1  link 0, link 1 (replays are not counted)
link queue, drain queue    2, 2  link 0
host queue                 3     completions and invalidations not yet sent
ATS slot                   1     link 0
stored errors              1     a tag parity error on a way of link 0, or an
                                 uncorrectable translation
unexpected completions     1     of link 0, with a translation from the page
                                 table as it stands
========================== ===== =================================================

Each checked configuration reduces some of these sizes or raises the slots
and lookups of link 0 (section 15.5).

Apart from the replay of a slot that parks ready again behind an older slot,
which returns to the state before it, no sequence of steps returns to an
earlier state without spending a budget. Rumur reports a deadlock when a run
stops anywhere but in the idle state, in which every slot is free, every
queue is empty and every credit has returned.

15.2 Pipeline Model
-------------------

One rule firing is one clock edge. The arbitration sees the registers as they
stand before the edge and takes, in this order, the walk when it has waited
three cycles and its set is free, the fill at the head of the fill queue, the
op in the bank input register, and the walk in a free slot. The SRAM is read
at the edge that loads the SRAM address register, and the compare uses the
data of that read. The tag word write (both ways, merged into the word read by
the op), the translation write and every flop update of an op happen together
at the edge at which it leaves the output register.

The set interlock is that of section 7, counted at the arbitration cycle,
and an error replay takes part in it. The walk reads its sets in order, and
its last op carries the walk-done marker out of the output register together
with its write. The stale marking takes place one cycle after the walk reaches
the head of the fill queue. A fill issued just ahead of the walk is compared
at that edge with the stale flag as it was before the marking.

A replay grant in the bank input register names a link, and the slot is
chosen when the replay issues, as the oldest ready slot of that link.

========================== ===== =================================================
Item                       Size  Note
========================== ===== =================================================
sets, ways                 2, 2  one 128-bit tag word per set
links                      2     link 0 with invalidations, link 1 without
waiting slots              2, 1  link 0, link 1
keys                       4     pages 0 and 1 (set 0) and 2 (set 1) of link 0,
                                 page 0 of link 1
fill queue                 3     completions and the walk command
bank input                 1     the bank input register
lookups                    2, 1  link 0 (reads or writes), link 1 (reads)
invalidations              1     of link 0, one page or all pages
stored errors              0
========================== ===== =================================================

Each checked configuration reduces some of these sizes or raises the slots
and lookups of link 0 (section 15.5).

15.3 Properties
---------------

Each model checks the properties below in every state, or at the step named.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Property
     - Messages
     - Pipeline
   * - a link has at most one owner in a set
     - yes
     - yes
   * - an owner is the oldest valid slot of its link in its set
     - yes
     - yes
   * - a link owns or holds at most one way of a set
     - yes
     - yes
   * - an owned way holds its owner's key (pending, or valid when filled), and
       no way has two owners
     - yes
     - yes
   * - a held way is invalid or holds a key of its link, and no way is held
       by two links
     - yes
     - yes
   * - a pending tag has an owner, a miss finds a victim and the victim is
       neither owned nor held
     - yes
     - yes
   * - a key has at most one live way in a set
     - yes
     - yes
   * - a valid tag and its translation way name one key
     -
     - yes
   * - no stored translation and no queued translated request outlives the
       invalidation completion (or walk-done marker) that covers it
     - yes
     - yes
   * - a completion that an invalidation overtook is never stored
     - yes
     - yes
   * - a completion that left the fill queue ahead of a walk is not discarded
       by it
     -
     - yes
   * - the walk-done marker leaves only after every covered translation is
       cleared and every use of one has left
     -
     - yes
   * - invalidation completions leave in the order of their invalidations
     - yes
     -
   * - a parked lookup has an owner or a reader of its link and set, whose
       fill or last replay will wake it, or an older ready slot of its link
       and set, whose replay will ask again
     - yes
     - yes
   * - a lookup that is parked when a completion for its key is stored hits
       the way of that completion when it replays, unless it needs more
       rights, the way took a stored error or a walk cleared the way
     - yes
     - yes
   * - the replay-ready count equals the ready slots
     - yes
     - yes
   * - the waiting-slot credits balance
     - yes
     - yes
   * - the link output queue credits balance and every lookup is answered
       exactly once
     - yes
     -
   * - a completion finds its pending way, and no completion meets a filled
       owner (else an error)
     - yes
     - yes
   * - no completion matches an owner whose request has not been sent on
       ``atsreq``, so an unexpected completion is dropped
     - yes
     -
   * - a walk read waits at most 7 cycles
     -
     - yes
   * - every run ends in the idle state
     - yes
     -

15.4 What the Models Leave Out
------------------------------

The message model has one bank, so it has no return buffer, fill queue or
inbound queue, and a response enters its link queue directly. Only the ``np``
credit of link 0 is modelled, the other credits are granted in time, and any
unsent owner of link 0 may leave for the ATS slot next. Function, PASID,
privilege and execute are left out, the rights are reduced to write, and a
hit never returns the access denied status. Link 1 has no invalidations and
no ATS slot, so its request, answer and fill are one step.

The pipeline model sends an ATS request on ``atsreq`` at any cycle, without
the wait in the ATS slot and rather than in a free cycle of the return bus,
and has no unexpected completion. It assumes that the bank always holds a
return buffer credit. It counts ``crd_ready`` at the ingress directly, takes a
replay's lookup from the slot without the register file read, and has no tag
clear after reset, no injection command (stored errors appear in the SRAM
directly) and no SEC-DED correction. Page sizes are left to the message model.

At the start of a walk both models mark stale every sent owner of the walked
link that is not filled. Their keys share one function, one PASID and one
512 GB region, so this is the marking of section 6.1, which the bank makes
during the walk while no completion can be handled. The forward-progress
limit of section 5.7 cannot show, because the message model bounds the remaps
of a run.

The bank binds a replay grant to the oldest announced ready slot when it
grants, and the pipeline model binds it to the oldest ready slot when the
replay issues. In the bank a younger slot granted before an older one became
ready therefore replays first, and it parks ready again behind the older one.
A slot keeps its rank while it waits and every later lookup is younger, so
the owner property of section 15.3 means that no waiting slot is overtaken as
owner by a younger slot of its link in its set. The bound of section 5.7 on
the number of requests ahead of a waiting lookup is not a property of its
own, because with two or three slots of a link no wait can grow with the
load.

The largest sizes of sections 15.1 and 15.2 together run past five minutes,
so each model is checked in the configurations of section 15.5. The message
model checks stored errors with one remap only, and three lookups of link 0
with one remap and without stored errors or an unexpected completion. Its
link 0 then has at most two readers of a way. The pipeline model checks two
lookups of link 0, one of link 1 and the walk together with read lookups
only, because with write lookups that configuration had explored 10.7
million states without finishing after 330 s on 4 threads. Write lookups are checked without link 1 or
without the walk, three lookups of link 0 with read lookups only and without
the walk, and stored errors without link 1. A second lookup of link 1 is not
checked in either model, and stored errors together with a lookup of link 1
are not checked in the pipeline model.

15.5 Results
------------

The table gives the checked configurations as run by
``scripts/run_models.sh``, which ``make model`` calls, with 4 threads on a
shared 15-core host at a load average between 4 and 7. Each configuration is
named as in the script, with its sizes that differ from sections 15.1 and
15.2. The whole run, with the switch runs below, took 18 minutes.

.. list-table::
   :header-rows: 1
   :widths: 58 16 12 14

   * - Configuration
     - States
     - Time (s)
     - Result
   * - ``messages``: no stored error
     - 2,509,016
     - 95
     - no error
   * - ``messages_errors``: one remap
     - 1,158,464
     - 40
     - no error
   * - ``messages_three_lookups``: 3 slots and lookups of link 0, one
       remap, no stored error or unexpected completion
     - 1,554,789
     - 73
     - no error
   * - ``pipeline``: read lookups only
     - 4,287,355
     - 126
     - no error
   * - ``pipeline_writes``: no walk
     - 355,635
     - 10
     - no error
   * - ``pipeline_walk_writes``: no lookup of link 1
     - 417,323
     - 9
     - no error
   * - ``pipeline_three_lookups``: 3 slots and lookups of link 0, read
       lookups only, no walk
     - 1,622,134
     - 66
     - no error
   * - ``pipeline_errors``: 1 stored error, no lookup of link 1
     - 3,003,777
     - 70
     - no error

Every rule of section 15.6 is also switched off once by a constant at the top
of its model, and ``make model`` requires each of those runs to fail with the
named property. These runs use one thread, so that Rumur reports the shortest
counterexample, and some use other budgets. Each counterexample is to
become a directed test case of the testbench under the name in the table.
These cases are planned. The MASHHAD-ATC Design Review names the runs that
cover the same hazards now.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Switch
     - Property that fails
     - Counterexample
     - Test case
   * - ``UPGRADE_TAKES_MATCHING_WAY`` (messages)
     - a key has at most one live way in a set
     - A read miss of A is filled and replayed, then a write lookup of A takes
       an upgrade miss on another way. A valid and a pending way hold A.
     - ``+test=model_upgrade_victim``
   * - ``WAKE_WHOLE_SET_ON_ERROR`` (messages)
     - a parked lookup has an owner to wake it
     - Link 0 misses A and then B in one set. A is answered not present. B
       stays parked with no request.
     - ``+test=model_error_wakes_set``
   * - ``STALE_EVERY_SENT_OWNER`` (messages)
     - a completion that an invalidation overtook is never stored
     - A is mapped by a large page with B. A's completion is passed by the
       invalidation of B, which does not name A, and is stored.
     - ``+test=model_pending_large_page``
   * - ``DRAIN_BEFORE_COMPLETION`` (messages)
     - no queued translated request outlives its invalidation completion
     - A hit of A waits in the link queue while the invalidation of A
       completes.
     - ``+test=model_drain_order``
   * - ``OWNER_FLOPS_DECIDE`` (messages)
     - a parked lookup has an owner to wake it
     - A's pending tag takes a parity error. A lookup of link 1 reads the set
       and frees the way, and A's lookup waits for ever.
     - ``+test=model_pending_parity``
   * - ``INTERLOCK = 1`` (pipeline)
     - a link has at most one owner in a set
     - Two lookups of one key on consecutive cycles both miss, because the
       second reads the set while the first is in the SRAM address register.
     - ``+test=model_same_key_back_to_back``
   * - ``INTERLOCK = 0`` (pipeline)
     - an owned way holds its owner's key
     - Misses of link 0 and link 1 in one set on consecutive cycles choose one
       victim. The second tag write overwrites the first.
     - ``+test=model_two_link_victim``
   * - ``STALE_AT_WALK_START`` (pipeline)
     - a completion that an invalidation overtook is never stored
     - The invalidation of A reaches the bank ahead of A's completion, which
       carries the old translation and is stored.
     - ``+test=model_crossed_completion``
   * - ``MARKER_AFTER_LAST_OP`` (pipeline)
     - the walk-done marker leaves after every covered translation is cleared
     - The marker leaves with the read of the last set, before that set's
       clear is written.
     - ``+test=model_last_set_marker``
   * - ``ERROR_REPLAY_INTERLOCK`` (pipeline)
     - the replay-ready count equals the ready slots
     - Link 0 misses A, then B and A again in one set, and A's error
       completion wakes all three slots. B's replay takes the way, and the
       error replay of the second lookup of A issues one cycle behind B's
       fill. The fill marks its slot ready again, and a second grant is sent
       for a slot that is being freed.
     - ``+test=model_error_replay_in_flight``
   * - ``FILLED_OWNER`` (pipeline)
     - a lookup parked when a completion for its key is stored hits its way
     - Link 1's completion for its key is stored while a miss of link 0
       waits in the bank input register. No owner holds the way, so link 0
       takes it as its victim before link 1's owner replays, and that replay
       misses.
     - ``+test=model_fill_answers_owner``
   * - ``WALK_WAIT_LIMIT = 6`` (pipeline)
     - a walk read waits at most 6 cycles
     - Two misses to the walk's set and one to the other set keep the walk
       from reading for seven cycles, so the bound of 7 is tight.
     - ``+test=model_walk_under_load``
   * - ``ARRIVAL_ORDER`` (pipeline)
     - an owner is the oldest valid slot of its link in its set
     - Link 0 misses A, and a second lookup of A waits in the bank input
       register while A's error completion is handled. It then misses while
       the first slot still waits to replay its error, and takes the way.
     - ``+test=model_owner_arrival_order``
   * - ``DEFERRED_HOLDER_WAKES`` (pipeline)
     - a parked lookup has an owner to wake it
     - Two lookups of A, the owner and a reader. A walk of A clears the way
       and releases the owner, whose replay parks behind the reader. The
       reader's replay misses and parks ready behind the older owner without
       waking it, so neither asks again.
     - ``+test=model_deferred_reader_wakes``
   * - ``FILL_READ_BEFORE_WALK`` (pipeline)
     - a completion that left the fill queue ahead of a walk is not discarded
     - A's completion leaves the fill queue one cycle ahead of an invalidation
       of A. The walk starts at the edge at which the fill is compared and
       marks its owner stale, so the completion is discarded and A is asked
       again.
     - ``+test=model_fill_ahead_of_walk``

15.6 Decisions
--------------

Writing the models fixed the rules below. Each is part of this specification,
and a rule stated in an earlier section is only named here.

1. An upgrade miss takes the matching way as its victim (section 5.2), so a
   key never occupies two ways of a set and the way select stays one-hot.
2. A stored fill is held for its owner and for its readers, the other slots
   of its link parked in the set, until each of them has replayed (section
   5.7). A replay does not count itself as a holder, so the last holder sees
   the way as any valid way, whatever the order in which the link's ready
   slots replay.
3. An error replay reads no tag but takes part in the set interlock like any
   other replay (section 5.5).
4. A replay that picks a slot at the same edge as a wake of its set wins, so
   one ``crd_ready`` pulse stands for one replay (section 5.5).
5. Every tag write, translation write and flop update of an op leaves from the
   output register at one edge, because SEC-DED in the output stage decides
   the uncorrectable and upgrade outcomes. The interlock of section 7 is then
   stated by the registers that arbitration sees. Checking the compare and
   output registers instead, one stage late, lets a same-set read in one
   cycle early, and two lookups of one key on consecutive cycles both miss.
6. A walk that has waited three cycles goes first whenever its set is free,
   and other ops may use the cycles in which it is held by the interlock.
   With two sets a walk read waits at most 7 cycles in the model. With 256
   sets two other ops can enter in the two interlock cycles instead of one,
   and their writes take the port once each, so in the bank a walk read waits
   at most 8 cycles. This gives the walk time of section 6.1.
7. The walk-done marker leaves with the last op of the walk, at the edge of
   its write. A stream of hits takes the return bus every cycle, so a marker
   that waited for a free cycle could wait without bound.
8. The stale marking starts one cycle after the walk reaches the head of the
   fill queue, and only for owners that are not filled. A fill that has
   passed its compare before then, or is compared at the edge of the
   marking, still writes its way. Its completion arrived before the
   invalidation, and the walk clears the way (section 6.1).
9. A conforming host never sends a completion that finds no pending way. Both
   models treat one among the host's answers as an error, so the drop counter
   of section 5.4 only counts completions that a host sent wrongly. The
   message model also sends a completion for which the host holds no request
   and requires the bank to drop it.
10. A link's next owner in a set is its oldest slot waiting there (section
    5.7). A miss behind an older slot of its link parks ready instead of
    taking a way, and the last holder's replay that parks this way wakes the
    link's parked slots in the set. Without that wake, a filled owner that a
    walk released parks behind the last reader, the reader parks ready behind
    the older owner, and neither asks again.
