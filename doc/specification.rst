=========================
MASHHAD-ATC Specification
=========================

1. Design
=========

MASHHAD-ATC is the shared address translation cache (ATC) of a four-host
SmartNIC, built in ASAP7 for a 1.0 GHz core clock. Four PCIe links share it.
The DMA engines present untranslated lookups at the east edge, tagged by link,
function and PASID. A lookup is hashed to one of eight bank partitions, reads a
4-way set there and leaves at the west edge as a translated request. A miss
parks the lookup in its bank and sends an ATS translation request to the host
of its link. The lookup is replayed once the completion has filled the entry.
Invalidations from a host are walked through every bank by the invalidation
engine of that link, and the invalidation completion is held until the earlier
translated requests of the link have left.

The design has two levels. ``atc_bank`` is hardened once and placed
``NUM_BANKS`` times. ``atc_top`` holds the spine logic and the bank instances.
The units are listed below with their place on the die.

==================== ================ ==============================================
Unit                 Place            Contents
==================== ================ ==============================================
Ingress              top, east end    east input registers, ingress queues with the
                                      bank and set hash, issue stage, credit counters
Request buses        spine            one bus per link, a 4:1 select beside each bank
Bank                 partition        input and fill queues, pipeline, tag and
                                      translation SRAMs, waiting slots
Return path          top, west end    return buffers, ATS slots, link arbiters and
                                      link queues, ``xreq`` output registers
Inbound and fill     top, west end    inbound queues, fill arbiter and fill bus,
                                      invalidation engines and drain queues
ATS output           top, west end    ``atsreq`` arbiter and credit counters
Register block       top, spine       register port, clock crossing, registers and
                     centre           error counters
==================== ================ ==============================================

The sizes below are fixed in ``atc_pkg``. The bank has no parameter of its own,
and ``NUM_BANKS`` is a parameter of the top only.

==================== ====== ====================================================
Parameter            Value  Meaning
==================== ====== ====================================================
``NUM_BANKS``        8      bank partitions (6 is allowed, section 1.1)
``NUM_LINKS``        4      links, fixed
``SLOTS_PER_LINK``   16     waiting slots per link in each bank
``BANK_QUEUE_DEPTH`` 6      bank input queue entries
``FILL_QUEUE_DEPTH`` 2      bank fill queue entries
``RETURN_DEPTH``     6      return buffer entries per bank at the west end
``LINK_QUEUE_DEPTH`` 16     link queue entries at the west end
``INBOUND_DEPTH``    4      inbound completion and invalidation entries per link
``DRAIN_DEPTH``      4      invalidations waiting for the link drain, per link
==================== ====== ====================================================

1.1 Size
--------

The block's requirements estimate 24,000 cells for a bank. The top is
dominated by the storage that the credit pools of section 4 imply, which the
following table counts.

=============================== ========= ====== =======
Storage                         Entries   Bits   Flops
=============================== ========= ====== =======
East input registers            4         91     364
Ingress queues                  4 x 4     101    1,616
Issue registers                 4         103    412
Return buffers                  8 x 6     84     4,032
ATS slots                       8 x 4     72     2,304
Link queues                     4 x 16    80     5,120
West output registers           4         152    608
Inbound queues and inputs       4 x 5     113    2,260
Fill bus register               1         172    172
Drain queues                    4 x 4     20     320
Counters and control                             about 600
Total                                            about 17,800
=============================== ========= ====== =======

With read multiplexers (about 4,000 cells), bus repeaters (about 4,800,
section 11) and control, the top comes to about 30,000 cells. This is an
estimate until the first synthesis. Eight banks then give about 222,000 cells
against the requirements' 209,000, and six banks about 174,000, so eight are
kept. The first synthesis of each level confirms the choice before the outline
is fixed at RTL freeze.

2. Addresses, Fields and Hashes
===============================

Addresses are 48 bits with 4 KB pages. The page number is VA[47:12] (36 bits)
and the line offset of a 64-byte request is VA[11:6]. The port formats are
given in the MASHHAD-ATC Interface Specification, section 3 and section 4.

2.1 Key
-------

A translation is found by its 68-bit key, which holds every field that selects
a translation, including the privileged bit. The key is laid out as the table
shows.

=========== ====== ===============================================
Bits        Width  Field
=========== ====== ===============================================
[35:0]      36     page (VA[47:12])
[36]        1      privileged
[56:37]     20     PASID
[57]        1      PASID valid
[65:58]     8      function
[67:66]     2      link (the east or west port that carried it)
=========== ====== ===============================================

A completion carries the same fields, and its link is the port that delivered
it, so it hashes to the bank and set of the lookup that asked for it.

2.2 Hashes
----------

The set index is ``page[7:0] XOR fold8(tag_fields)``. The tag fields are the
60 bits {link, function, PASID valid, PASID, privileged, page[35:8]}, and
``fold8`` is the XOR of the eight bytes of {4'b0, tag_fields}. A walk recovers
the page of a stored way as {VA[47:20] of the tag, set XOR fold8 of the tag
fields}, so the tag needs no copy of page[7:0].

The bank index is ``fold6(key) mod NUM_BANKS``, where ``fold6`` is the XOR of
the twelve 6-bit chunks of {4'b0, key}. Both hashes are functions in
``atc_pkg`` and are used unchanged by the ingress, the fill arbiter and the
testbench.

2.3 Stored Formats
------------------

Each tag word of a 256x128 SRAM holds two ways, ways 0 and 1 in the first SRAM
and ways 2 and 3 in the second, with the lower way in bits [63:0]. A tag way is
laid out as follows.

=========== ======================================================================
Bits        Field
=========== ======================================================================
[1:0]       state (0 invalid, 1 valid, 2 pending, 3 pending-stale)
[3:2]       link
[11:4]      function
[12]        PASID valid
[32:13]     PASID
[33]        privileged
[61:34]     VA[47:20] (page[35:8])
[62]        parity, the XOR of bits [61:0]
[63]        zero
=========== ======================================================================

An all-zero word is an invalid way with good parity, so the tag clear after
reset writes zeros. The pending states are written for tracing only. The owner
flops of section 5 decide whether a way is pending.

Each way has its own 256x64 translation SRAM, with the layout below.

=========== ======================================================================
Bits        Field
=========== ======================================================================
[35:0]      PPN of the 4 KB page that was asked for
[42:36]     R, W, U, N, Exe, Priv, Global (R in bit 36)
[44:43]     size of the original translation (0 4 KB, 1 2 MB, 2 1 GB, 3 512 GB)
[45]        execute was asked
[46]        write was asked
[53:47]     SEC-DED check bits over [46:0] (Hamming code and overall parity)
[63:54]     zero
=========== ======================================================================

A translation larger than 4 KB is stored as the 4 KB entry that was asked for.
Its PPN is the region PPN ORed with the page bits below the region size
(9, 18 or 27 bits). The original size is kept so that an invalidation that
overlaps the region removes the entry.

A waiting entry is 128 bits in two 64x64 register files, addressed by
link x 16 + slot. It holds the lookup in bits [89:0] and the link in
bits [91:90], and the rest is zero.

3. Hit Pipeline
===============

Every bank port is registered inside the bank at its pin edge. The table lists
the stages of a hit by the clock edge that captures them.

==== ===================== =============== =======================================
Edge Register              Place           Work before the edge
==== ===================== =============== =======================================
0    east input            top, east end   east port
1    ingress queue         top, east end   bank and set hash, bypass when empty
2    issue                 top, east end   link to bank allocation, credit checks
3    bank input            bank, pin edge  request bus west, 4:1 select
4    SRAM address          bank            input arbitration and set interlock
5    compare               bank            SRAM read, tag compare, parity, owner
                                           check, victim, way select
6    bank output           bank, pin edge  SEC-DED, permission check, response
7    return buffer         top, west end   return bus over the row
8    link queue            top, west end   8:1 arbitration for each link
9    west output           top, west end   link queue head, bypass when empty
==== ===================== =============== =======================================

A hit without contention takes 9 cycles from the load of the east input
register to the load of the ``xreq`` output register. The bound is 11 cycles,
because the DMA engines' tracking tables are sized for it. The two spare cycles
are kept for a station on the request bus or the return bus, should the routed
slack of section 13 call for one. Such a station adds one cycle to the hit and
to every credit loop that crosses it.

The SRAMs' own input registers form edge 4, and the arbitration that chooses
their address works from the bank input register. The SRAM read and the tag
compare share the cycle that ends at edge 5.

3.1 Issue
---------

Each link has a 4-entry ingress queue. The issue stage looks at the two oldest
entries of each link. The second may go first only if it names a different
bank, so lookups of one link to one bank are issued in order. Within a link a
replay grant goes first, then the oldest entry, then the second. At most one op
goes to each bank and at most one op leaves each link in a cycle, and the
priority among links rotates. Every op needs the credits of section 4 before it
is issued.

The ingress queue is not a credit pool. ``lkup_ready`` is registered, so two
lookups can arrive after the queue has seen itself full. Four entries cover
those two and the two-entry issue window.

3.2 Return
----------

The response of a bank enters that bank's return buffer at the west end.
Translated requests at the buffer head go to the 8:1 arbiter of their link,
which moves one response a cycle into the link queue with rotating priority. A
walk-done marker at the head is taken by the invalidation engine of its link.
An ATS translation request from a bank does not use the return buffer. It goes
into the ATS slot of that bank and link. The link queue head feeds the ``xreq``
output register, and the queue is bypassed when it is empty and the output is
free.

Responses of one link can leave in a different order from their lookups,
because a parked lookup is overtaken, and the DMA tag identifies them. Hits of
one link to one bank keep the order of their lookups.

4. Flow Control and Credit Pools
================================

Every shared path is entered only with a credit, so that no buffer whose drain
depends on one link can block another link. Each pool is listed below with its
loop, which is the number of cycles from the edge that takes a credit to the
edge at which the same credit can be taken again, without contention.

================== ============== ===== ===== =============== =====================
Pool               Holder         Size  Loop  Taken by        Returned by
================== ============== ===== ===== =============== =====================
bank input queue   ingress, per   6     4     issue of any op ``crd_pop``
                   bank
link output queue  ingress, per   16    10    issue of a      ``xreq`` transfer, or
                   link                       lookup or a     ``crd_park``
                                              replay grant
waiting slots      ingress, per   16    6     issue of a      ``crd_release``
                   link and bank              lookup
replay ready       ingress, per   count       ``crd_ready``   replay grant issued
                   link and bank              pulse
return buffer      bank           6     4     response or     ``fil_ret_credit``
                                              marker sent
ATS request        bank, per link 1     4     ATS request     ``fil_ats_credit``
                                              sent
fill queue         fill arbiter,  2     4     fill, walk or   ``rsp_fill_pop``
                   per bank                   inject command
inbound            link           4     4     ``atscpl``      ``atscpl_credit``
                   controller,                transfer
                   per link
outbound (np, p)   ATC, per link  ctrl        ``atsreq``      ``atsreq_np_credit``,
                                              transfer        ``atsreq_p_credit``
================== ============== ===== ===== =============== =====================

Every credit path is one registered hop each way with no station. The
outbound pools are sized by the link controller, and the ATC counts up to 63
credits of each kind. Every pool returns to its reset value when the design is
idle, which a testbench can check at the end of each run.

4.1 Derivation of the Sizes
---------------------------

**Bank input queue (6).** An op is issued at edge 2, reaches the bank input
register at edge 3 and is popped into the SRAM stage at edge 4, where
``crd_pop`` is registered. The pulse is counted at the east end at edge 5, and
the credit is used again for an issue at edge 6. The loop is 4 cycles, so four
entries keep an idle bank busy every cycle. The bank takes nothing from the
queue in a cycle in which a write holds the SRAM port, the set interlock holds
the head, or a fill or walk takes the slot. Two more entries let the ingress
keep issuing across two such cycles, so the bank finds a queued op when it is
free again.

**Link output queue (16).** A lookup is issued at edge 2 and loads the
``xreq`` register at edge 9. With ``xreq_ready`` high it transfers at edge 10,
where the release is registered at the west end. The release is counted at the
east end at edge 11 and the credit is used again at edge 12, a loop of 10
cycles. A lookup that finds the input queue of its bank full waits up to six
more cycles, so 16 credits keep one lookup a cycle for a loop of up to 16
cycles. The link queue has 16 entries as well, so a response that holds a
credit always finds room there, and a return buffer head never waits for a full
link queue. A parked lookup returns its credit with ``crd_park`` at the compare
stage, so misses do not hold output credits while they wait for a host.

**Waiting slots (16 per link and bank).** The two 64x64 register files give 64
waiting entries, 16 for each link, which equals the output credits of a link.
A link can therefore park every lookup that it can have in flight in a single
bank. A hit returns its slot credit at the bank output (edge 6), counted at the
east end at edge 7 and used again at edge 8, a loop of 6 cycles.

**Replay ready.** Each ``crd_ready`` pulse stands for one parked request made
ready, and the ingress counts them for each link and bank. A grant names only
the link, and the bank picks a ready slot of that link. A count, rather than a
level, keeps the ingress from sending grants that find nothing.

**Return buffer (6).** The bank sends at edge 6, the entry is written at edge 7
and moved into the link queue at edge 8, where ``fil_ret_credit`` is
registered. The pulse reaches the bank input register at edge 9 and is used at
the bank output at edge 10, a loop of 4 cycles. Four entries let a bank send
every cycle while its heads always win their link arbiter. A head that loses
waits one cycle for each bank ahead of it in the rotation, and the two further
entries cover two such losses without stalling the bank output.

**ATS request (1 per link).** Each bank and link has one ATS slot at the west
end, so the bank holds one credit for it. Further misses of the link wait on
the bank's unsent list (section 5.3), so the bank pipeline never waits for the
west end.

**Fill queue (2).** The fill arbiter registers a command at edge t. The bank
holds it at t + 1 and pops it into the SRAM stage at t + 2, registering
``rsp_fill_pop``. The pulse is counted at t + 3 and the credit used again at
t + 4. Two entries sustain one fill every two cycles to one bank. A bank serves
one eighth of four lookups a cycle, so it cannot miss more than once every two
cycles. A walk holds the head of the fill queue until its marker has left, and
the second entry lets one command wait behind it.

**Inbound (4).** An entry that leaves the inbound queue at edge t registers an
``atscpl_credit`` pulse. The link controller registers the pulse at t + 1 and
sends a completion at t + 2, which the ATC captures at t + 3 and can forward at
t + 4. The loop at the ports is 4 cycles, so four credits let a link deliver
one completion or invalidation a cycle when the fill bus is free.

**Drain queue (4).** The ATS capability of each link controller advertises an
invalidate queue depth of 4, so a link has at most four invalidations
outstanding. Four drain entries therefore never fill while a walk of the link
is waiting to enter, and a walk never waits for the drain.

5. Misses, Fills and Replays
============================

5.1 Owners
----------

Each waiting slot has flops beside it: valid, set, ready, ready-error and
waits-on-key. A slot that originated the outstanding ATS request of its link
for its set is the owner, and it also holds the way, sent, stale, ask-write and
ask-execute. A link has at most one owner in a set of a bank, so at most one
ATS request is outstanding for each link, bank and set. A way is pending
exactly when an owner holds it. The owner flops decide this, not the tag state,
so a parity error in a pending tag loses nothing. An owned way is never chosen
as a victim.

5.2 Lookup and Replay
---------------------

A way matches an op when it is valid or owned, its parity is good, and its key
fields equal the lookup's. At the compare and output stages an op takes exactly
one of the following outcomes.

1. A matching valid way is a hit when the lookup needs no right beyond those
   that were asked. A single-bit translation error is corrected
   (``evt_corrected``). An uncorrectable error invalidates the way
   (``evt_uncorrectable``), and the op goes on as a miss. The status is 1
   (access denied) when the lookup writes and W is clear, when it reads and R
   is clear, or when it executes and Exe is clear. Otherwise the status is 3
   (untranslated only) when U is set, and 0 when it is not.
2. A matching valid way whose asked rights lack write for a writing lookup, or
   execute for an executing one, gives an upgrade miss. It takes step 4 with
   both write and execute asked, and the matching way is its victim, so a key
   never occupies two ways of a set.
3. A matching owned way parks the op with waits-on-key set and sends no
   request.
4. On a miss, an op whose link already owns a way in the set parks with
   waits-on-key clear and sends no request. Otherwise a victim is chosen among
   the ways that are not owned: a way with a parity error first, then an
   invalid way, then a valid way in round-robin order (one 2-bit pointer per
   bank). The pending tag is written to it, the slot becomes its owner with
   sent clear, and the request goes on the link's unsent list. The op parks
   with waits-on-key set.

Every way that is not owned and has a parity error is invalidated by the same
tag write, with one ``evt_parity`` pulse for each way. A lookup parks in any
free slot of its link, and a replay stays in its own slot. Both pulse
``crd_park``. A response that leaves the bank for a lookup or a replay returns
the waiting-slot credit with ``crd_release``.

5.3 ATS Requests
----------------

When the bank holds the ATS credit of a link and that link has an unsent owner,
it reads the owner's lookup from the waiting file and sends the request on its
return bus. No-write is set when write was not asked, and execute-asked is set
when execute was. The owner is then marked sent.

5.4 Fills
---------

A completion at the head of the fill queue looks for the owner of its link and
set. If there is none, or the owner's parked lookup has a different key, the
completion is dropped and ``evt_drop`` counts it for the link. Otherwise the
outcome depends on the owner and the completion.

* **Stale owner.** The completion is discarded. Sent and stale are cleared,
  and the request returns to the unsent list to be asked again.
* **Error status, or R and W both clear.** The way is left invalid and the
  owner is cleared. Every parked slot of that link and set becomes ready, and
  those with waits-on-key set are marked ready-error.
* **Any other completion.** The tag (valid, with parity) and the translation
  (with SEC-DED) are written to the owned way and the owner is cleared. Every
  parked slot of that link and set becomes ready.

A translation with R and W clear means that the page is not present. It is
never stored, because a host sends no invalidation when the page is mapped
later. The tag word holds two ways, so a fill reads its set in the pipeline
and writes the merged word back. A parity error on its own way is repaired by
that write and counted.

The bank sends one ``crd_ready`` pulse for each slot made ready, at most one a
cycle for each link, and counts those still to be sent.

5.5 Replays
-----------

A replay grant names a link. The bank takes a ready slot of that link, reads
its lookup from the waiting file and runs it through the pipeline as in
section 5.2. A ready-error slot is answered with status 2 (translation failed)
without a tag read, and its slot is freed. Because every parked slot of the
link and set is woken on any fill outcome, a lookup that parked behind another
key's request replays and sends its own request.

5.6 Tag Clear
-------------

After reset each bank writes zero tags to sets 0 to 255, one set a cycle in
both tag SRAMs, and then raises ``crd_init_done``. Until every bank has done
so, the ingress holds ``lkup_ready`` low, the inbound queues grant no
``atscpl_credit`` and ``STATUS[0]`` reads zero.

6. Invalidation
===============

Each link has an invalidation engine at the west end. An invalidation leaves
the inbound queue when every bank has a fill credit, no walk of the link is in
progress, and a drain entry is free. It is then sent as a walk command to all
banks on the fill bus, in order with the completions of that link.

6.1 Walk
--------

When the walk reaches the head of a bank's fill queue, every owner of the link
with sent set becomes stale, whatever its address. A completion for such an
owner may have been overtaken by the invalidation, since invalidations are
posted. It is discarded and asked again, so a translation that crossed an
invalidation is never used, large pages included.

The walk then reads sets 0 to 255 in free pipeline slots and is guaranteed at
least one slot in four. A valid way that is not owned is cleared when its link
and function match and its PASID matches (any PASID, and none, for a global
invalidation), and its page range overlaps the invalidated range. With
``k = max(range, size shift)``, where the size shift is 0, 9, 18 or 27, the
ranges overlap when ``page >> k`` equals ``inv_page >> k``. A ``k`` of 36 or
more matches every page. Ways that are not owned and have a parity error are
cleared as well. In an idle bank a walk takes about 256 cycles plus one cycle
for each clear, and in a fully loaded bank about four times as long. These are
estimates.

6.2 Marker Rule
---------------

Each bank sends a walk-done marker on its return bus after the write of its
last set, and after every op that read the tags before that write has left the
output stage. The head of the fill queue stays until then, so fills of any
link behind the walk wait for it in that bank. The return buffer is in order,
so every response that the bank sent before the marker has entered its link
queue by the time the engine takes the marker.

6.3 Completion and Drain
------------------------

When all ``NUM_BANKS`` markers are in, the invalidation moves to the drain
queue of its link with a snapshot of the link queue's enqueue count, and the
next walk of the link may start. It completes when the link queue's dequeue
count reaches the snapshot. The invalidation completion then goes out as an
ATS request of kind 1 on the ``atsreq_p_credit`` credit. Completions that
arrive behind an invalidation wait for its markers only, never for the drain,
so a link whose ``xreq_ready`` is held low still accepts completions.

7. Set Interlock
================

In-flight tag writes were first to be forwarded to the compare stage. The
design replaces that with an interlock. An op is not issued to the SRAMs while
an older op to the same set is in the SRAM or compare stage, or is in the
output stage with a write still to be performed. Ops to different sets follow
back to back, and a write takes the SRAM port ahead of a read. No op can
therefore read a set between another op's read and write of it.

The tag word holds two ways, so every tag write is a read-modify-write of 128
bits. Forwarding would have to merge words from two later stages into the
compare path right behind the SRAM read, which is the critical path at 1 GHz,
and each forwarding case would have to be proved. The interlock compares 8-bit
set indices against three stages and is simpler to prove. It also gives the
marker rule of section 6.2 without a special case.

Page runs pay for it. Every lookup of a page has the same key and so the same
bank and set, and each waits for the one before it. The page-run variant of
the sustained workload measures the cost (section 14). It has no target.

8. Error Detection and Injection
================================

Each tag way carries even parity over its 62 data bits. Each translation way
carries a SEC-DED code over its 47 data bits. The outcomes are given in
section 5. A way with a tag parity error or an uncorrectable translation is
never used. It is invalidated and becomes the first victim of its set, unless
it is owned, in which case the fill rewrites it. A corrected translation is
used and is not rewritten, so each later hit on it counts again.

Every detection is a single-cycle event at the bank's ``evt_`` pins, counted by
16-bit saturating registers in the register block. The ``INJECT`` register
sends an inject command to one bank over the fill bus. The command arms one
flipped data bit (parity kept) on the next tag write of that bank, and one or
two flipped bits on its next translation write. This lets the testbench reach
every error path from the ports. The register fields are given in the
MASHHAD-ATC Interface Specification, section 5.

9. Clocks, Resets and Modes
===========================

9.1 Clocks
----------

The two clocks are asynchronous to each other. Their names are used in the
specification's limits and in the constraints.

============ ============ =========== ==========================================
Clock        ``func``     ``shift``   Domain
============ ============ =========== ==========================================
``clk``      1.0 GHz      100 MHz     everything but the register port
``mgmt_clk`` 250 MHz      100 MHz     register port and its half of the crossing
============ ============ =========== ==========================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. ``clk``
enters at the south edge, and its tree is rooted at the spine centre. It feeds
the spine registers and the ``clk`` pin of each bank, and the bank's own tree,
built when the bank is hardened, goes on from there. The top's registers on
bank paths are balanced to the bank's insertion delay, which is read from the
bank's timing view.

9.2 Register Crossing
---------------------

A register access crosses with a toggle handshake. The request toggle and the
acknowledge toggle each pass a two-flop synchronizer (``atc_sync``), and the
address, write data and read data are held stable while the toggles qualify
them. The crossing paths are bounded by ``set_max_delay`` of 1.0 ns, the
specification's limit, with no hold relation.

9.3 Resets
----------

``rst_n`` and ``mgmt_rst_n`` are asserted asynchronously and released through
``atc_reset_sync`` in their own domain. Each is also synchronized into the
other domain and clears both halves of the register handshake, so a reset of
one side neither repeats nor invents an access. The core reset reaches each
bank as a registered synchronous reset. Its minimum length of 16 ``clk``
cycles covers the synchronizer, the registered reset tree and three
``mgmt_clk`` cycles for the handshake half on the other side. The management
reset's minimum of 4 ``mgmt_clk`` cycles covers its synchronizer and the core
half of the handshake. After a core reset the banks clear their tags (section
5.6) before any credit is returned.

The link controllers and the DMA engines are reset with ``rst_n``. A reset of
one link alone is outside this design. What each reset does at the ports,
alone and together, is given in the MASHHAD-ATC Interface Specification,
section 8.

9.4 Modes, Scan and Clock Gating
--------------------------------

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both
high, both clocks at 100 MHz). Full scan is inserted at each level. Each bank
has two chains and the top four, three on ``clk`` and one on ``mgmt_clk``.
Chains never mix clocks, and no chain ends on the first stage of a
synchronizer. The RTL ties ``scan_out`` low and the flow stitches the chains.
In ``test_mode`` the reset synchronizers pass the reset pin straight through.

Clock gates are instances of ``atc_clock_gate``, a wrapper around
``ICGx1_ASAP7_75t_R``. Their test enable is ``test_mode``, so every gate is
open in ``shift``. SRAMs, clock gates and synchronizers are always reached
through their wrappers.

10. Floorplan
=============

The die is about 645 um by 323 um, long east to west. Two rows of four bank
partitions stand on either side of a spine about 50 um tall, which holds the
top logic. Channels between partitions and the margin to the die edge are
10 um and hold only repeaters and port buffers. The bottom row is placed R0
with the bank pins on its north edge, and the top row is placed MX, so that
every bank's pins face the spine. Banks 0 to 3 form the bottom row from west
to east and banks 4 to 7 the top row.

10.1 Partition Size
-------------------

A partition's area follows from its SRAMs, its cells and the 52% utilization
of the block's requirements, as the table shows.

=================================== ========== ======= =============
Item                                Size (um)  Count   Area (um2)
=================================== ========== ======= =============
``fakeram_256x128`` (tags)          16.72 x 84 2       2,809
``fakeram_256x64`` (translations)   16.72 x 42 4       2,809
``fakeregfile_64x64`` (waiting)     8.36 x 28  2       468
Standard cells, 0.154 um2 each                 24,000  3,700
Occupied area                                          9,786
Partition area at 52%                                  18,819
=================================== ========== ======= =============

The mean cell area is an estimate until the first synthesis. The height of
126.5 um is set by the 84 um SRAM band and about 40 um of logic and pin
access toward the spine. The width is then 18,819 / 126.5 = 148.75 um.

The die follows from the partitions. Its width is 4 x 148.75 um plus three
channels and two margins of 10 um, which is 645 um. Its height is
2 x 126.5 um plus the 50 um spine and two margins, which is 323 um, giving the
2:1 outline of the requirements. The spine height is set by tracks
(section 11), not by cells, since the top's cells fill about 15% of it.
Six banks would remove one column and shorten the die by 158.75 um.

10.2 Inside a Bank
------------------

The six large SRAMs stand in a band along the edge away from the spine. The
two tag SRAMs form a mirrored pair, as do the two translation stacks, each
two 256x64 SRAMs high to match the 84 um of a tag SRAM. The SRAM pins are all
on one side edge on M4, so each pair faces its pins across a shared channel of
22 um. The channels hold the pin access and about five hold buffers for each
SRAM input. The band takes 4 x 16.72 + 2 x 22 = 110.9 um of the 148.75 um
width. The remaining 37.9 um is split between the two edges and the gap
between the pairs. The two register files sit near the pin edge beside the
replay logic, and the pipeline logic lies between the band and the pin edge.
The channel widths will be confirmed from the channel congestion of the bank's
first global route.

11. Top-Level Buses
===================

The buses of the top and their routes are listed below. Bit counts follow from
the bank ports.

======================== ================ =============================== =======
Bus                      Bits             Route                           Layer
======================== ================ =============================== =======
Link request buses       4 x 103          spine, east end to each column  M6
Fill and walk bus        124 + 6 per bank spine, west end to each column  M4
Bank credit bundles      12 per bank      spine, each bank to east end    M4
Link credit release      4                spine, west end to east end     M4
Error events             6 per bank       spine, each bank to the centre  M4
Inject command           8                spine, centre to west end       M4
Bank return buses        86 per bank      over each row, to the west end  M6
Register port            83               south pins over the bottom row  M7
======================== ================ =============================== =======

A request bus carries valid, op, a 3-bit bank index, the set and the 90-bit
lookup. The fill bus carries kind, link, set and 112 bits of data to every
bank, with a valid, a return credit and four ATS credits for each bank. A
return bus carries valid, kind, link, 80 bits of data and the fill-queue pop.
Vertical segments on M5 and M7 join the spine buses to the bank pins, which are
on M5.

11.1 Tracks per Cut
-------------------

The spine's 50 um hold 1,041 M4 tracks (48 nm pitch) and 781 M6 tracks (64 nm
pitch). A quarter is set aside for power vias, local routing and repeater
access, leaving about 1,366. The register block sits just east of the centre.
The table counts the signals at each cut through the spine, named by the
columns on either side.

=========================== ====== ====== ======
Bus                         0|1    1|2    2|3
=========================== ====== ====== ======
Link request buses (M6)     412    412    412
Fill bus, shared (M4)       124    124    124
Fill bus, per bank (M4)     36     24     12
Bank credit bundles (M4)    24     48     72
Link credit release (M4)    4      4      4
Error events (M4)           12     24     12
Inject command (M4)         8      8      0
Reset and status (M4)       4      4      4
Total                       624    648    640
=========================== ====== ====== ======

The worst cut carries about 650 signals, 48% of the usable tracks. M6 is 53%
full with the request buses, and M4 at most 23%. With the return buses in the
spine as well, the cut between columns 0 and 1 would carry about 1,140 signals,
84% of the usable tracks, before any local routing.

Each row's return buses run west on M6 over that row, which the top owns. A row
carries 86 signals over the channel between columns 2 and 3, 172 between
columns 1 and 2, 258 between columns 0 and 1, and 344 at the west end. A
partition is 126.5 um tall, or 1,976 M6 tracks, so the buses take a band of
about 22 um next to the spine edge. These counts are estimates until the first
top-level global route, whose congestion map confirms them.

11.2 Repeaters
--------------

Repeaters stand in the spine and the channels about every 150 um. Over a row
they can only stand in the channels, which are 158.75 um apart, and at most
258 sit in one channel of one row. Library tables and the flow's layer
resistance and capacitance give about 0.50 ps/um at the slow corner for M6
with ``BUFx12f_ASAP7_75t_R`` every 150 um, or 0.53 ps/um with the 5% derate.
This is an estimate used for the budgets of section 13. The bus plan records
each bus's routed worst slack.

12. Layers and Power
====================

Partitions route M1 to M5, with their signal pins on M5 along the spine edge
and their supply straps on M5. The top routes signals up to M7 and owns M6 and
M7 over the partitions. M8 and M9 form the power mesh, which reaches the
partitions' M5 straps and the spine's rails through stacked vias on M6 and
M7. The return buses route around those vias.

The static IR drop of 3% per rail is shared as 1% inside a partition and 2% at
the top, since the drops of the two levels add. The SRAM power of the block's
requirements is 3.5 mW for each 256x128, 2 mW for each 256x64 and 1 mW for
each 64x64, which is 17 mW for a bank and 136 mW for eight. The cell power
comes from the activity of the sustained workload.

At most 25% of the cells of each level are SLVT, for the chip's leakage
budget. The share is counted on each level's final netlist.

13. Timing Budgets
==================

13.1 Top Ports
--------------

The top's port budgets are the specification's limits and count from the mean
clock arrival at the port registers. Every top port is registered near its
edge.

========================================= ====== ======== ========== ==========
Ports                                     Clock  Delay    Driver     Load
========================================= ====== ======== ========== ==========
``lkup_*`` (east)                         clk    0.40 ns  BUFx2      3 fF
``xreq_*``, ``atsreq_*``, ``atscpl_*``    clk    0.55 ns  BUFx2      6 fF
``reg_*`` (south)                         mgmt   2.0 ns   BUFx2      4 fF
all ports in ``shift``                    both   2.0 ns   BUFx2      4 fF
========================================= ====== ======== ========== ==========

The delay applies to inputs and outputs alike, with a minimum of zero. The
registers on port paths must stay within the port-skew limit of sign-off.

13.2 Partition Ports
--------------------

Every bank input and output is registered at the bank's pin edge, so the spine
wire takes most of the cycle. The longest route of each bank port group sets
its budget, as the table shows at the slow corner with 0.53 ps/um.

======================= ============== ======= ====== ====== ====== =======
Path                    Route          Length  Wire   Fixed  Total  Margin
======================= ============== ======= ====== ====== ====== =======
``req_*`` in            east end to    540 um  286 ps 180 ps 466 ps 134 ps
                        column 0
``fil_*`` in            west end to    560 um  297 ps 100 ps 397 ps 203 ps
                        column 3
``rsp_*`` out           column 3 to    580 um  307 ps 30 ps  337 ps 263 ps
                        west end
``crd_*`` out           column 0 to    540 um  286 ps 90 ps  376 ps 224 ps
                        east end
``evt_*`` out           column 0 to    330 um  175 ps 30 ps  205 ps 395 ps
                        centre
======================= ============== ======= ====== ====== ====== =======

The fixed part of an input is the driving register's clock-to-output (about
100 ps at the slow corner) plus, for ``req_*``, the 4:1 select and its bank
decode. For an output it is the capturing logic and setup at the top. Each
bank input and output is therefore given 0.60 ns to the outside, which leaves
the top a margin of 130 ps or more for skew between the two clock trees and
for detours. The bank keeps 0.37 ns after the 30 ps uncertainty, which covers
a port buffer and a register. Minimum delays are zero. Bank inputs are driven
by ``BUFx2_ASAP7_75t_R`` and outputs load 4 fF. These budgets are confirmed by
flat timing across both levels on extracted parasitics in every placement.

14. Performance
===============

Each link offers one lookup a cycle, the rate of a Gen5 x16 link at 64-byte
requests. The block must sustain 3.6 hits a cycle in aggregate with eight
banks (3.3 with six), and a hit must take at most 11 cycles without
contention. Both figures will come from the testbench and neither has been
measured yet.

The sustained workload is the traffic that the requirements' figures describe,
since those figures grow with the bank count, which only independent pages
give. Each of the four links offers a lookup every cycle, and the page of
every lookup is drawn independently and uniformly from a warm set of 256
filled pages of its link. The figure is the rate of status-0 transfers at the
west ports over 10,000 cycles, and the same window gives the activity for
power. The settings are given in the MASHHAD-ATC Interface Specification,
section 9.

A link that streams one page keeps one bank and one set busy, so page-sequential
traffic is bounded near 8 (1 - (7/8)^4) = 3.31 hits a cycle even before the
set interlock of section 7 spaces the lookups of each run. The page-run variant
of the workload (runs of 64 lookups to one page) is measured and reported as
its own figure, without a target.

15. Protocol Models
===================

Two Murphi models check the protocol at the smallest size at which requests
collide: a message model of lookups, ATS requests, completions and
invalidations across links, and a cycle-by-cycle model of the bank pipeline
with its tag and owner tables and the set interlock.
