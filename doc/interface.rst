===================================
MASHHAD-ATC Interface Specification
===================================

1. Ports
========

The ATC faces the four DMA engines at its east edge and the four PCIe link
controllers at its west edge. Each link has its own lookup channel, translated
request channel, ATS request channel and completion channel. The register port,
clocks, resets and scan are on the south edge. In a vector port, link ``i``
occupies bits ``[W*i+W-1 : W*i]``, where ``W`` is the width of one link's
field. Every functional port is registered inside the ATC, and no output
depends combinationally on an input.

1.1 East Edge
-------------

The lookup ports are timed on ``clk`` with 0.40 ns of input and output delay.

=============== === ===== ===========================================================
Port            Dir Width Description
=============== === ===== ===========================================================
``lkup_valid``  in  4     a lookup is offered on the link
``lkup_ready``  out 4     the link's ingress queue can take a lookup (registered)
``lkup_data``   in  360   4 x 90, lookup (section 3)
=============== === ===== ===========================================================

1.2 West Edge
-------------

The west ports are timed on ``clk`` with 0.55 ns of input and output delay.

===================== === ===== =====================================================
Port                  Dir Width Description
===================== === ===== =====================================================
``xreq_valid``        out 4     a translated request is offered
``xreq_ready``        in  4     the link controller takes it
``xreq_data``         out 320   4 x 80, translated request (section 4.1)
``atsreq_valid``      out 4     one ATS request or invalidation completion this cycle
``atsreq_data``       out 288   4 x 72, ATS request (section 4.2)
``atsreq_np_credit``  in  4     pulse, one credit for a translation request
``atsreq_p_credit``   in  4     pulse, one credit for an invalidation completion
``atscpl_valid``      in  4     one completion or invalidation request this cycle
``atscpl_data``       in  448   4 x 112, completion or invalidation (section 4.3)
``atscpl_credit``     out 4     pulse, one inbound credit returned to the controller
===================== === ===== =====================================================

1.3 South Edge
--------------

The register port is timed on ``mgmt_clk`` with 2.0 ns of input and output
delay.

=============== === ===== ===========================================================
Port            Dir Width Description
=============== === ===== ===========================================================
``reg_req``     in  1     access requested, held until acknowledged
``reg_write``   in  1     1 write, 0 read
``reg_addr``    in  16    byte address of a 32-bit register
``reg_wdata``   in  32    write data
``reg_ack``     out 1     one-cycle acknowledge
``reg_rdata``   out 32    read data, valid in the ``reg_ack`` cycle of a read
=============== === ===== ===========================================================

The clock and reset ports are listed below with the minimum reset lengths.

=============== === ==============================================================
Port            Dir Description
=============== === ==============================================================
``clk``         in  core clock, 1.0 GHz (100 MHz in shift)
``rst_n``       in  core reset, active low, at least 16 ``clk`` cycles
``mgmt_clk``    in  register port clock, 250 MHz (100 MHz in shift), asynchronous
``mgmt_rst_n``  in  register port reset, active low, at least 4 ``mgmt_clk`` cycles
=============== === ==============================================================

The scan ports are timed with 2.0 ns of input and output delay in shift mode.
With eight banks ``scan_in`` and ``scan_out`` are 20 bits wide.

=============== === ================= ==============================================
Port            Dir Width             Description
=============== === ================= ==============================================
``scan_en``     in  1                 shift enable, low in functional mode
``test_mode``   in  1                 test mode, low in functional mode
``scan_in``     in  2*NUM_BANKS+4     bits [2b+1:2b] feed bank b, the next three
                                      the top's ``clk`` chains, the highest the
                                      top's ``mgmt_clk`` chain
``scan_out``    out 2*NUM_BANKS+4     chain outputs in the same order, tied low
                                      in the RTL until the flow stitches the
                                      chains
=============== === ================= ==============================================

2. Modes and Clocks
===================

In functional mode ``scan_en`` and ``test_mode`` are low, ``clk`` runs at
1.0 GHz and ``mgmt_clk`` at 250 MHz, with no phase relation. In shift mode
both are high and both clocks run at 100 MHz. Both clocks must run during a
reset. The behaviour of each reset is given in section 8.

3. Lookups
==========

A lookup transfers on a rising edge of ``clk`` at which ``lkup_valid[i]`` and
``lkup_ready[i]`` are both high. The DMA engine may raise and drop
``lkup_valid`` at any time, and ``lkup_data`` matters only in a transfer cycle.
``lkup_ready`` does not depend on ``lkup_valid``. It is low during a core
reset and the tag clear that follows it, and while the link's ingress queue is
full.

Each lookup is laid out as below.

========= ===== ====================================================
Bits      Width Field
========= ===== ====================================================
[15:0]    16    DMA tag, returned unchanged
[16]      1     privileged
[17]      1     execute
[18]      1     write
[24:19]   6     line offset, VA[11:6]
[60:25]   36    page, VA[47:12]
[80:61]   20    PASID
[81]      1     PASID valid
[89:82]   8     function
========= ===== ====================================================

Every lookup is answered by exactly one translated request on the west port of
the same link, provided the host answers every ATS request and does not
send invalidations on the link faster than it answers (section 6.3). The ATC
does not require DMA tags to be unique, but a testbench needs unique tags
among the outstanding lookups of a link to match the answers.

The key of a lookup is {link, function, PASID valid, PASID, privileged, page},
68 bits with the page in bits [35:0]. Lookups whose keys differ use different
entries, even when they name the same page. The bank and set of a key follow
from the functions ``bank_index`` and ``set_index`` of ``atc_pkg``, which a
testbench may call.

4. West Channels
================

4.1 Translated Requests
-----------------------

``xreq_valid[i]`` rises with its data. Valid and data then stay unchanged until
a rising edge at which ``xreq_ready[i]`` is high, which is the transfer.
``xreq_ready`` may change at any time and may stay low for any length. A link
whose ``xreq_ready`` is low stops only its own lookups.

Each translated request is laid out as below.

========= ===== ==================================================================
Bits      Width Field
========= ===== ==================================================================
[15:0]    16    DMA tag of the lookup
[57:16]   42    PA[47:6], the translated page and the line offset, zero unless
                status is 0
[65:58]   8     function
[66]      1     write
[67]      1     execute
[68]      1     privileged
[69]      1     no-snoop (N of the translation), zero unless status is 0
[71:70]   2     status
[79:72]   8     zero
========= ===== ==================================================================

The status takes the values in the table.

====== ====================== ===================================================
Status Name                   Given when
====== ====================== ===================================================
0      translated             the translation grants the rights that are needed
1      access denied          a write and W clear, a read and R clear, or an
                              execute and Exe clear
2      translation failed     the host answered with an error, or with R and W
                              both clear
3      untranslated only      U is set and the rights are granted
====== ====================== ===================================================

For a translation larger than 4 KB the PA is that of the 4 KB page within the
region, which is the region PPN ORed with the page bits below the region size.

4.2 ATS Requests
----------------

A request transfers in every cycle in which ``atsreq_valid[i]`` is high. There
is no ready. A translation request (kind 0) is sent only against a
non-posted credit, and an invalidation completion (kind 1) only against a
posted credit. Each cycle with ``atsreq_np_credit[i]`` or
``atsreq_p_credit[i]`` high grants one credit of that kind. The ATC counts up to
63 credits of each kind, so the controller must never have more than 63 of a
kind outstanding. The counts are zero after a core reset. A credit pulse in the
same cycle as a transfer is counted.

A translation request (kind 0) is laid out as below.

========= ===== ====================================================
Bits      Width Field
========= ===== ====================================================
[0]       1     kind = 0
[8:1]     8     function
[9]       1     PASID valid
[29:10]   20    PASID
[30]      1     privileged
[66:31]   36    page
[67]      1     no-write, set when write is not asked
[68]      1     execute asked
[71:69]   3     zero
========= ===== ====================================================

An invalidation completion (kind 1) is laid out as below.

========= ===== ====================================================
Bits      Width Field
========= ===== ====================================================
[0]       1     kind = 1
[8:1]     8     function of the invalidation request
[40:9]    32    ITag vector, with only the bit of the ITag set
[43:41]   3     completion count, always 1
[71:44]   28    zero
========= ===== ====================================================

4.3 Completions and Invalidations
---------------------------------

A completion or invalidation request transfers in every cycle in which
``atscpl_valid[i]`` is high, and the controller may send one only while it
holds an inbound credit. After a core reset, once every bank has cleared its
tags, the ATC sends four ``atscpl_credit`` pulses on each link. Each later pulse
returns one credit, when the entry leaves the link's inbound queue. The link
controller never has more than four credits.

A transfer without a credit, or a grant of more than 63 ``atsreq`` credits of
one kind, is a protocol error whose outcome is not defined.

A translation completion (kind 0) is laid out as below. Its key fields must
equal those of the request that it answers.

=========== ===== ==================================================
Bits        Width Field
=========== ===== ==================================================
[0]         1     kind = 0
[8:1]       8     function
[9]         1     PASID valid
[29:10]     20    PASID
[30]        1     privileged (Priv)
[66:31]     36    page that was asked for
[102:67]    36    PPN of the aligned region of the given size
[103]       1     R
[104]       1     W
[105]       1     U, untranslated only
[106]       1     N, no snoop
[107]       1     Exe
[108]       1     Global
[110:109]   2     size: 0 4 KB, 1 2 MB, 2 1 GB, 3 512 GB
[111]       1     status, 1 for an error
=========== ===== ==================================================

An invalidation request (kind 1) is laid out as below.

=========== ===== ==================================================
Bits        Width Field
=========== ===== ==================================================
[0]         1     kind = 1
[8:1]       8     function
[9]         1     PASID valid
[29:10]     20    PASID
[65:30]     36    page, the base of the range
[71:66]     6     range, 2^range pages, aligned, 36 or more for all
[72]        1     global, every PASID of the function and none
[77:73]     5     ITag
[111:78]    34    zero
=========== ===== ==================================================

The link controller advertises an invalidate queue depth of 4 in its ATS
capability, so at most four invalidations of a link are outstanding, counted
from the ``atscpl`` transfer to the invalidation completion.

5. Registers
============

5.1 Handshake
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable and holds all of them until it samples ``reg_ack`` high.
It lowers ``reg_req`` in the next cycle and keeps it low for at least one
``mgmt_clk`` cycle before the next access. ``reg_ack`` is one ``mgmt_clk``
cycle long, and ``reg_rdata`` is valid in that cycle for a read. The ATC takes
a new access only after it has seen ``reg_req`` low. The latency is about six
``mgmt_clk`` cycles and is not fixed. While neither reset is asserted, an
access that is not acknowledged within 32 ``mgmt_clk`` cycles is an error.

Every address is acknowledged. Addresses are decoded in full, so an address
that is not in the map, including one that is not a multiple of 4, reads zero
and ignores writes.

5.2 Register Map
----------------

The registers are listed below. Every register is reset by ``rst_n`` and keeps
its value through a reset of ``mgmt_rst_n`` alone.

========== ================= ====== ============ =====================================
Address    Name              Access Reset        Contents
========== ================= ====== ============ =====================================
0x0000     ``ID``            RO     0x4154_4331  identifier
0x0004     ``CONFIG``        RO     0x0000_1048  [3:0] NUM_BANKS, [7:4] links (4),
                                                 [15:8] waiting slots per link (16)
0x0008     ``STATUS``        RO     0            [0] every bank has cleared its tags
0x0010     ``INJECT``        RW     0            [0] tag parity, [2:1] translation
                                                 bits to flip (1 or 2), [7:4] bank
0x0020     ``DROPPED0``      RW     0            completions dropped on link 0
0x0024     ``DROPPED1``      RW     0            completions dropped on link 1
0x0028     ``DROPPED2``      RW     0            completions dropped on link 2
0x002C     ``DROPPED3``      RW     0            completions dropped on link 3
0x0030     ``CORRECTED``     RW     0            single-bit translation corrections
0x0034     ``UNCORRECTABLE`` RW     0            ways invalidated for an
                                                 uncorrectable translation
0x0038     ``PARITY``        RW     0            ways invalidated or repaired for a
                                                 tag parity error
========== ================= ====== ============ =====================================

``CONFIG`` is shown for eight banks. Bits that the table does not name read
zero.

5.3 Error Counters
------------------

A counter holds a 16-bit count in bits [15:0] that saturates at 0xFFFF. Any
write clears it, whatever the data. Events of several banks in one cycle are
all counted. ``UNCORRECTABLE`` and ``PARITY`` count once for each way, also
when one lookup, fill or walk step finds several. A bank passes such events on
one a cycle and holds at most 15 waiting, so a burst beyond that is counted
short. Each tag parity error is counted once, when its way is invalidated or
repaired. An event in the cycle of a clearing write may be counted or lost, so
a testbench must not clear a counter while events can occur. Once the design has
been idle for 32 ``clk`` cycles every event is in its count.

5.4 Error Injection
-------------------

A write to ``INJECT`` with bit 0 set, or with bits [2:1] at 1 or 2, sends an
inject command to the bank named in bits [7:4]. Bits [2:1] at 0 or 3 inject no
translation error. A bank number of ``NUM_BANKS`` or more sends nothing. The
command arms two independent errors in that bank, which take effect as the
table shows.

=================== ==================================================================
Error               Effect
=================== ==================================================================
tag parity          bit 34 of the tag way (VA[20]) is flipped in the next tag that the
                    bank writes with new contents, which is the pending tag of a miss
                    or the stored tag of a completion, and the parity of the unflipped
                    word is kept
translation, one    stored bit 0 (PPN bit 0) is flipped in the next translation that a
                    completion stores, after the check bits are formed
translation, two    stored bits 0 and 1 are flipped in the same way
=================== ==================================================================

Tags cleared by a walk, an error or the tag clear after reset neither take nor
consume an armed error. A command arms again what it names and leaves the other
kind as it was, so at most one error of each kind is armed. Reads return bits
[7:4] and [2:0] of the last write. A command written before ``STATUS[0]`` is
set waits until the tag clear has finished.

6. Translation Behaviour
========================

6.1 Hits and Misses
-------------------

A lookup hits when the ATC holds a valid translation for its key that was
asked with the rights that the lookup needs (write for a write, execute for an
execute). The translated request then carries the status of section 4.1.

Otherwise the lookup waits in its bank and, at most once for each link, bank
and set at a time, a translation request is sent on ``atsreq``. It carries the
lookup's function, PASID valid, PASID, privileged bit and page. It asks for
write when the lookup writes and for execute when it executes. A lookup that
found a valid translation asked without a right that it needs is an upgrade
miss, and its request asks for both. The waiting lookup is replayed when a
completion for its link and set has been handled, or when the lookup that
asked for a translation of its link in that set has replayed. It then hits,
misses again, or is answered with status 2. The ATC may ask again for a key
that it has asked before, after an eviction, an error, an invalidation or an
upgrade, and the host must answer every request.

6.2 Completions
---------------

A completion is matched to the outstanding request of its link in the bank and
set of its key. If there is none, or the request was for another key, it is
dropped and ``DROPPED`` of the link counts it. A second completion for a
request that has been answered is dropped in the same way. A matched
completion is handled in one of three ways.

1. If an invalidation of the link, whatever its function, PASID or page, was
   started in that bank after the request was sent, the completion is
   discarded and the same request is sent again.
2. If its status bit is set, or R and W are both clear, nothing is stored.
   Lookups waiting for that key are answered with status 2. One that parked
   while a translation of the key was stored may instead replay and ask
   again. Other lookups of the link waiting in that set replay, and a later
   lookup of the key asks again.
3. Otherwise the translation is stored and every waiting lookup of the link in
   that set replays. The translation stays at least until each lookup of the
   link that was waiting in that set when it was stored has replayed, unless
   an invalidation or an error removes it first. Until then, other misses of
   the link in that set wait without a request.

A translation that lacks a right that was asked is stored, so lookups that need
that right get status 1 until the entry is replaced or invalidated.

6.3 Invalidations
-----------------

An invalidation request removes every stored translation of its link whose
function matches, whose PASID matches (any PASID, and none, when global is
set), and whose region overlaps the invalidated range. With ``k`` the larger
of the range and the region's size shift (0, 9, 18 or 27), they overlap when
``page >> k`` equals ``inv_page >> k``.

A completion that transfers after an invalidation request of its link, for a
translation request that transferred before that invalidation request, is
discarded and the request sent again, whatever the function, PASID or page of
the invalidation. The same may happen to a request that transferred after the
invalidation request but before the invalidation reached its bank.

A miss therefore completes only if the host answers its request before it
sends another invalidation on that link. A host that sends invalidations more
often than it answers can keep that link's misses waiting without bound.
Other links are not held.

Each bank walks its 256 sets in at most 256 x 9 = 2,304 cycles plus its
walk-done marker, whatever the lookup load. Completions of any link that
reach a bank behind the walk wait there until it has finished.

The banks walk one invalidation at a time, whatever its link, in about 260
cycles when idle and at most 2,304 cycles plus the marker under load.
Invalidations that come faster over all links wait in the inbound queues with
the completions behind them, and the misses of their links can then wait
without bound.

The invalidation completion carries the function and ITag of the request. It is
sent after every translated request of the link that could have used a removed
translation has transferred on ``xreq``. No translated request that transfers
after the invalidation completion uses a removed translation. The completion
can therefore wait for ``xreq_ready``, but completions and further
invalidations of the link are not held by it.

6.4 Errors
----------

A single-bit translation error is corrected on every hit and counted in
``CORRECTED`` each time. A walk that reads such an error does not count it. A
double-bit translation error or a tag parity error makes the entry miss, and
the entry is invalidated and counted. A tag parity error on an entry that waits
for a completion loses nothing. The completion repairs the tag and ``PARITY``
counts it, also when the completion has an error status. The error status
itself is not counted.

6.5 Order
---------

The ATC keeps the orders below. Any other order is free, and a testbench must
not rely on it.

* Hits of one link to one bank transfer on ``xreq`` in the order of their
  lookups.
* Completions and invalidation requests of a link are applied in their
  ``atscpl`` order.
* Invalidation completions of a link are sent in the order of their
  invalidation requests.

6.6 Checking Rule
-----------------

A translated request with status 0, 1 or 3 is formed from a completion C for
its key that transferred on ``atscpl`` before the ``xreq`` transfer. C has no
error and has R or W set. C does not answer a request that transferred before
an invalidation request of the link that preceded C on ``atscpl``. No
invalidation request that followed C on ``atscpl`` and overlaps it has had its
completion transfer on ``atsreq`` before the ``xreq`` transfer. Status 2
answers a lookup of a key whose completion had an error or had R and W both
clear. A testbench that tracks completions and invalidations this way can check
every field of every translated request.

7. Where Requests Meet
======================

The table gives the outcome wherever two requests can meet on one key, set or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two lookups of one link and key before the completion
     - One translation request. Both are answered after the completion.
   * - Lookups of one link to different keys in one bank and set
     - The second waits without a request of its own and sends it only after
       the first completion has been handled and, if it was stored, the first
       lookup has replayed. Requests of a link to one set of a bank are sent
       one at a time.
   * - Lookups of different links to one page
     - Different keys, so separate entries and separate requests to each
       host.
   * - Lookups of several links to one bank in one cycle
     - The bank takes one op a cycle and serves the waiting links in
       rotation, so every link gets its turn. The order between links is
       free.
   * - Lookup and completion for one key
     - A lookup that waits in its bank when the completion is stored is
       answered from it, unless it needs a right that was not asked or an
       invalidation or an error removes the entry first. A lookup that reaches
       its bank later hits the translation while it is stored.
   * - Lookup needing a right that the outstanding request did not ask
     - The lookup waits, replays after the completion, and sends an upgrade
       request asking for write and execute, or a request for the rights it
       needs if the translation was replaced while it waited behind older
       lookups of its link in the set.
   * - Lookup needing a right that a stored translation was not asked with
     - Upgrade miss. The entry waits for a new request that asks for write and
       execute, and later lookups of the key wait with it.
   * - Miss in a set whose translation was just stored for another lookup
     - The stored translation stays until every lookup of its link that was
       waiting in the set when it was stored has replayed. A miss of another
       link takes another way, and a miss of the same link waits until then.
   * - Invalidation of a stored translation whose lookup has not replayed yet
     - The translation is removed, and that lookup asks again when it
       replays.
   * - Every way of a set waiting, one per link
     - A further miss of any link finds its own link's request outstanding
       and waits for it. No link blocks another.
   * - Completion with an error status or R and W clear, with other lookups
       of the link waiting in that set
     - Lookups of the key get status 2, or ask again if they parked while a
       translation of the key was stored. The others replay and send their
       own requests.
   * - Completion with no outstanding request of its key
     - Dropped and counted in ``DROPPED``.
   * - Invalidation and lookups to an affected set
     - A lookup that read the set before the entry was removed transfers
       before the invalidation completion. A later lookup misses.
   * - Completion received before an invalidation
     - Stored, then removed by the invalidation if it overlaps.
   * - Completion received after an invalidation, for a request sent before
       it
     - Discarded and asked again, whatever the function, PASID or page of the
       invalidation.
   * - Invalidation and completion of another link in one bank
     - The completion waits in that bank until the walk has finished there,
       at most 2,304 cycles plus the marker.
   * - Invalidations of two links
     - Walked one after the other in each bank. Their completions are sent in
       a free order.
   * - Second invalidation of a link while the first waits for ``xreq``
     - The second is walked at once. Completions behind it wait only for
       walks.
   * - Fifth outstanding invalidation of a link
     - Outside the advertised queue depth. It waits in the inbound queue and
       holds the completions behind it.
   * - ``atsreq_np_credit`` count at zero
     - Translation requests wait in the banks. Hits and invalidation
       completions go on.
   * - ``atsreq_p_credit`` count at zero
     - Invalidation completions wait. Walks, translation requests and hits go
       on.
   * - ``xreq_ready`` low on one link
     - Once 16 responses of that link wait, its lookups stop at the ingress.
       Other links keep their rate.
   * - ``INJECT`` armed in a bank
     - The next pending or stored tag of that bank takes the tag error, and
       the next stored translation the translation error, whatever their link
       and key (section 5.4).

8. Resets
=========

8.1 Each Reset
--------------

No port accepts a transfer while the logic behind it is in reset. A reset
ends at the rising edge of its pin.

**Core reset alone.** Within two ``clk`` cycles after ``rst_n`` falls,
``lkup_ready``, ``xreq_valid``, ``atsreq_valid`` and ``atscpl_credit`` are low,
and they stay low while ``rst_n`` is low. Every lookup, stored translation,
armed error, credit count and register value is lost. After ``rst_n`` rises
each bank clears its tags, which takes about 260 ``clk`` cycles and at most
300. Then ``STATUS[0]`` is set, ``lkup_ready`` rises and four ``atscpl_credit``
pulses are sent on each link. Credit pulses on ``atsreq_np_credit`` and
``atsreq_p_credit`` are counted from the sixth rising edge of ``clk`` after
``rst_n`` rises, so the link controller must grant none before it. The register
port holds ``reg_ack`` low during the reset. A register access that is pending
when the reset starts, or that starts during it, is performed once after the
reset has ended and is then acknowledged.

**Management reset alone.** The core keeps running and every register keeps
its value. ``reg_ack`` is low while ``mgmt_rst_n`` is low. An access in
progress when the reset starts is performed at most once and is not
acknowledged. The requester is expected to be reset with ``mgmt_rst_n`` and
to drop ``reg_req``. A ``reg_req`` that is high when the reset ends, or rises
in the first cycle after it, is taken as a new access once the port's
synchronizer has released it, and is performed once and acknowledged.

**Both resets.** Each must meet its own minimum length, and they may start and
end in any order. The outcome is that of a core reset. Register accesses are
taken again once both have ended.

The link controllers and the DMA engines are reset with ``rst_n``, so their
ends of the credit and valid/ready channels restart with the ATC. A reset of
one link alone is outside this design.

8.2 Resets in Mid-Transfer
--------------------------

The table gives the outcome of a reset that starts while a transfer or a
handshake is in progress.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - In progress
     - ``rst_n`` (alone or with ``mgmt_rst_n``)
     - ``mgmt_rst_n`` alone
   * - ``lkup_valid`` high, ``lkup_ready`` high
     - A transfer in the first two cycles may be taken and is then lost.
     - No effect.
   * - ``xreq_valid`` high, ``xreq_ready`` low
     - ``xreq_valid`` falls. The request is lost.
     - No effect.
   * - Lookups waiting for a host
     - Lost, and their requests are never answered, since the controller is
       reset too.
     - No effect.
   * - Credits outstanding on ``atsreq`` or ``atscpl``
     - Both sides restart from zero. Four new inbound credits come after the
       tag clear.
     - No effect.
   * - Walk or invalidation waiting for its drain
     - Lost. No invalidation completion is sent.
     - No effect.
   * - Register access before ``reg_ack``
     - Performed once after the reset, on the reset register values, then
       acknowledged.
     - Performed at most once, not acknowledged.
   * - ``reg_ack`` given, ``reg_req`` not yet low
     - The access is complete. It is not repeated.
     - The access is complete. It is not repeated.

9. Measurements
===============

9.1 Hit Latency
---------------

With the design idle and a key whose translation is stored, a lookup that
transfers at rising edge n loads the ``xreq`` output register at edge n + 11,
so ``xreq_valid`` is first sampled high at edge n + 12. The hit latency is
therefore 11 cycles, the specification's limit.

9.2 Sustained Workload
----------------------

The sustained workload measures the hits a cycle at the west ports and gives
the switching activity for power. All four links take part with eight banks.

* **Warm set.** Each link has 256 keys with function 0, PASID valid, PASID 1
  and privileged clear. The pages are distinct and drawn at random before the
  run.
* **Host.** Every translation request is answered after 100 cycles with a 4 KB
  translation, R and W set and U clear. The host grants 16 credits of each
  ATS kind after reset and one more for each request that it takes.
* **Warm-up.** Every key of the warm set is looked up once, and every answer
  has transferred before measurement starts.
* **Traffic.** Each link holds ``lkup_valid`` high in every cycle. Each
  lookup is a read whose page is drawn independently and uniformly from the
  warm set of its link, with a random line offset and a DMA tag that is unique
  among the link's outstanding lookups. ``xreq_ready`` is held high.
* **Window.** The figure counts the status-0 transfers of all four links over
  10,000 cycles, beginning 100 cycles after the traffic starts, divided by
  10,000. The specification's limit is at least 3.6. Misses in the window are
  counted and reported apart.

The page-run variant is the same, except that each link sends runs of 64
lookups to one page, with line offsets 0 to 63 in order, and the page of each
run is drawn from the warm set. Its figure is reported on its own and has no
target. At the end of every run, once the design is idle, every credit pool
is back at its reset value.
