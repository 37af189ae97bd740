atc_bank-route-20: round robin among unsent owners, global route overflowed
===========================================================================

The bank of commit a152f44 was built by ``make bank-views`` from its
synthesis on, at 8 threads. The flow stopped in its global route with
congestion (GRT-0116).

What changed
------------

Commit a152f44 replaced the oldest-first pick of atc_bank-route-19 by a
round robin among a link's unsent owners, from the slot of the request
that the link handed over last. It reads no arrival-order pair.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Synthesis                            9,801.3 um2 with the macros
Global placement                     cells 41.0% of the free area, density
                                     target 0.55 (0.559 after the
                                     routability inflation); the placer's
                                     own estimate overflowed in 24% of its
                                     tiles
Tree, placement estimates            setup +9.7 ps, hold +6.0 ps
Global route                         overflow 1,220 (M2 896, M3 106, M4
                                     173, M5 45) after 30 extra
                                     iterations: stopped
==================================== =====================================

Diagnosis
---------

A routing congestion map of the tree's database, drawn from a global route
that was allowed to overflow, showed the north band of logic and the
channel between the translation SRAMs at or over capacity, while the
south-east corner (east of the translation SRAMs, below y = 40 um) and the
south ends of both channels held no cells. The overflow no longer sat at
the builder's nets: the congestion report named nets of the whole bank,
the translation SRAMs' write data among them. At 41% of the free area and
a density target of 0.55, the placer packed the cells into about three
quarters of that area. A density of 0.48 (commit 1152fd9) spreads them over
about 85% of it.

The testbench's order check of unsent owners (commit b4d3a3d), run on this
RTL, failed in 9 of 176 lookups of a round, each asked after a lookup
accepted later. Its bound of 156 cycles held (worst wait 106 cycles).
Specification 5.3 of commit a0a595b states the arrival order, so commit
1152fd9 takes the oldest-first pick back.

Not run: detailed route and everything after it.
