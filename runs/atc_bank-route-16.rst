atc_bank-route-16: the bank with the arrival order of its slots
================================================================

The bank of commit 9ef9b2d was built by ``make bank-views`` from its
synthesis on, at 8 threads, and stopped by hand in its detailed route,
because its global route missed setup by 39.1 ps and left a hold miss of
40.8 ps that the resizer could not mend.

What changed
------------

Commit 9ef9b2d makes a link's oldest waiting lookup its next owner in a
set (specification 5.7): one arrival-order flop for each pair of a link's
slots (480 in all), the oldest slot in the replay grant and the replay
candidate, and a deferred miss that parks ready. It also leaves a walk
start out of the stale flag of a fill in the read stage (specification 6.1).

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Synthesis                            30,311 cells (24,938 for 357d62d)
Placement                            29,605 cells, 4,507.6 um2 of cells
                                     (3,984.3 um2 for 357d62d)
Tree, placement estimates            setup +2.4 ps, hold -0.05 ps
Global route, after its repair       setup -39.1 ps (TNS -290.5 ps),
                                     hold -40.8 ps
==================================== =====================================

A timing run on the global route's database (estimated global-route
parasitics) gave the paths that remained::

    SS  u_slots.slot_ask_write[24]   -39.1   from u_compare.s2_lookup: the commit
                                             slot's select and its 64 six-bit
                                             compares, 240 ps of slew on the decode
    SS  u_slots.slot_ready[0]        -17.1   same decode, 18 slot_ready endpoints
    FF  g_xlat_sram[2] addr_in[2]    -40.8   hold: that SRAM's clock 358 ps against
                                             218 ps at the launching flop, behind a
                                             47.5 ps wire to its band buffer; its
                                             setup slack at SS was +155.2 ps

The resizer's hold repair ran 1,090 s, inserted 6 cells and stopped with
RSZ-0064. The address net of the four xlat SRAMs is shared, and SRAM 3 had
30.5 ps of setup slack on it.

Commit 7680048 registers the commit target one-hot at the read stage and
inserts the bank's hold cells by path (``ATC_BULK_HOLD``), which places
them ahead of the one SRAM's pin. atc_bank-route-17 is the build of that
commit.
