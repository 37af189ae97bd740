atc_top-eco-2: the top's ECO with every signal net routed again
===============================================================

The ECO script of flow/atc_top/eco.tcl (commit fdcddd1), which takes the
wires off every signal net before its first detailed route and routes them
again on their guides, ran on a copy of the routed top of atc_top-route-13
(``6_final.odb``, ``.sdc`` and ``.spef`` of the base variant, with the views
of atc_bank-route-11) in a scratch folder at 8 threads, with the commands of
``make -f mk/flow.mk eco LEVEL=top``. It took 78 minutes::

    ECO routed: setup -63.9 ps, hold -8.4 ps, 5 slew and 0 capacitance misses
    ECO: 459 hold cells
    ECO round 1: 555 cells added, 673 wires removed
    ECO: wires of 82754 signal nets taken off, to be routed again on their guides
    ECO round 1, extracted: setup -28.0 ps, hold 0.9 ps, 11 slew and 0 capacitance misses

The setup repair had reached +10.2 ps on its estimates (201 endpoints, 65
buffers and 73 cells resized) before the route. The detailed route ended
with no violations after eight iterations (50,650, 5,780, 3,659, 197, 10,
3, 3, 0), about 60 minutes, with no DRT-1231. The incremental route after
the antenna check, on the freshly routed database, also ran without it, and
the database was filled and written.

On the flow's extraction the miss fell from -63.9 to -28.0 ps and hold
turned positive, but rerouting every net moved the paths that the round had
repaired, and 11 pins went over the slew limit. The top's ECO makes one
round (``ECO_ROUNDS = 1``). A second, incremental round on this database
has not been tried, nor sign-off on it, so the stage stays off in the
flow.

Not run: sign-off, flat timing and the project's checks on the result.
