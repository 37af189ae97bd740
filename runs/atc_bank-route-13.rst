atc_bank-route-13: the bank of the repaired RTL
===============================================

The bank was built by ``make signoff`` in an empty build folder, started at
commit 2350cee, which holds the repaired RTL of both levels (readers of a
stored way, sent on ``atsreq``, the ATS request builder, three fill queue
entries). Synthesis, floorplan, placement, tree and route ran at 8 threads
in about 80 minutes beside the testbench work, and their stamps kept their
digests through the commits after 2350cee.

Route
-----

The tree stage ended with setup +9.1 ps and hold +5.9 ps on placement
estimates. The repair on the global route began at -182.2 ps and ended at
-38.6 ps, and the routed extraction read the following::

    ECO routed: setup -44.0 ps, hold 3.7 ps, 65 slew and 0 capacitance misses

The worst paths are those that the repairs added, on the slot table's
queries in u_compare and the readers' marking in u_slots::

    u_compare.s2_owned[3]     -44.0   from u_compare.s1_slot[0] (23 loads, 231 ps slew)
    u_compare.s2_owned[1]     -31.3
    u_compare.s2_link_owns    -28.9
    u_slots.slot_way[81]      -27.9   the reader's way, from the fill's owner
    u_output.s3_write_valid   -24.2
    u_compare.s1_payload[28]  -22.5   the fill queue's third entry

ECO with upsized clock buffers (commit 2350cee)
-----------------------------------------------

The ECO's first round (flow/common/eco.tcl) moved one clock pin across the
SRAM band to a nearer leaf and upsized two clock buffers, then repaired and
routed its nets again::

    ECO round 1, extracted: setup -152.3 ps, hold -75.5 ps, 53 slew and 0 capacitance misses
    ECO round 2, extracted: setup -82.1 ps, hold -8.8 ps, 29 slew and 0 capacitance misses

The third round stopped in the router's pin access (signal 11 in
``drt::FlexGCWorker::Impl::initDesign``). A replay of the first round on a
copy gave the same figures. Comparing the clock arrival of every register
before and after it (4,363 clock pins) found 134 registers of u_compare
(s2_xlat, s2_owner_match) clocked 110.7 ps later and everything else within
6 ps, apart from the moved pin (50.9 ps earlier). Their branch buffer,
``clkbuf_2_1_0_u_compare.s2_data_clk``, had become a BUFx24, and its output
net, routed again with the signal nets, held 34.6 fF of wire against 19.4 fF.

A first mend skipped buffers that a clock gate drives (ce5dace), but this
buffer is driven by another tree buffer and was upsized again; it was stopped
in its first round. Commit 697607a makes upsizing a setting of the level
(``ECO_CLOCK_UPSIZE``), and the bank's ECO leaves its tree as built
(flow/atc_bank/eco.mk).

ECO without clock upsizing (commit 697607a)
-------------------------------------------

::

    ECO round 1, extracted: setup -95.3 ps, hold 7.8 ps, 34 slew and 0 capacitance misses
    ECO round 2, extracted: setup -49.6 ps, hold 8.0 ps, 8 slew and 0 capacitance misses
    ECO round 3, extracted: setup -28.9 ps, hold 8.0 ps, 9 slew and 0 capacitance misses

The fourth round stopped on signal 11 inside ``repair_timing -setup``
(108 endpoints below the margin). Commit 5ea1e21 gives the bank's ECO three
rounds (``BANK_ECO_ROUNDS`` in flow/atc_bank/eco.mk).

Each round's repair reaches a few picoseconds on the extraction it starts
from, and its route then moves the nets it repaired, so the next extraction
reads worse again. The first round's -95.3 ps was not traced to a path:
the database of that round is not kept, and a replay on a copy was stopped
for want of cores.

Threshold swaps (commit bf06bc7)
--------------------------------

The swaps that close the top change no connection and route every signal
net again on its guides; on the routed bank of atc_bank-route-12 they had
taken setup from +1.5 to +57.4 ps. The bank now runs them after its ECO
(``BANK_VT_SWAP``, flow/atc_bank/swap.mk), with a setup margin of 10 ps
and a hold margin of 6 ps.

Three rounds and swaps (commit 5ea1e21)
---------------------------------------

``make signoff`` was started again at commit 5ea1e21. The ECO repeated its
first three rounds exactly (-95.3, -49.6 and -28.9 ps, hold +8.0 ps, 9 slew
misses), ended, and wrote its stamp. The swaps then reached only part of
their margin on the ECO's extraction::

    Swap routed: setup -28.9 ps, hold 8.0 ps, 9 slew and 0 capacitance misses
    Swap repaired: setup -16.5 ps, hold 8.0 ps, 9 slew and 0 capacitance misses
    Swap: wires of 26019 signal nets taken off, to be routed again on their guides

The paths that stay below the margin were not traced. The route of the
swapped result, the bank's views and every later step (the top's flow, both
sign-off runs, flat timing, scan shift, the four-state check, the layout
check and the drop split) had not finished when the work was committed,
and a stop ends them. The bank is therefore not closed on the repaired RTL:
the swaps cannot recover the new paths, and the nine slew misses that the
ECO leaves are outside their reach. The paths that the repairs added (the
decode of ``u_compare.s1_slot`` into 64 slot queries, and the fill's
owner way into every slot's ``slot_way``) call for a mend at their cause in
the RTL, for example a registered one-hot of the replaying slot.
