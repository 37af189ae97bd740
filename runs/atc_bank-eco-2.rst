atc_bank-eco-2: clock pin and slew misses across the SRAM band
==============================================================

The ECO stage of commit d987417 was run on a copy of the routed database of
atc_bank-route-9 (``6_final.odb`` and ``6_final.spef`` of the base variant)
in a scratch folder, at 4 threads, with the commands of ``make -f
mk/flow.mk eco LEVEL=bank``. Sign-off's slack, electrical and clock checks
judged both the atc_bank-route-9 database and the trial's result
(``signoff run signoff/atc_bank.toml --only slack,electrical,clocks -j 4``).
Both misses had one cause: the SRAM band blocks the east-west layers (M2 and
M4), so a net between a cell east of ``g_xlat_sram[2]`` and ``[3]`` and one
west of them is routed round the band's north end.

1. Register clock pin
---------------------

The tree builder clustered ``u_compare.s2_owner_here[21]`` (x 114.4, y 61.3
um, placed there since global placement) with ten registers at x 89 to 92
um on ``clknet_leaf_174_clk_regs``, whose buffer stands at x 92.3 um. The
clock wire runs north to y 91 to 99 um and back, so the register's clock
arrives 62.5 ps after the buffer's output at TT::

    10   34.0889   13.1216   27.2821  308.6359 ^ clkbuf_leaf_174_clk_regs/Y (BUFx24_ASAP7_75t_L)
                  187.9114   62.5296  371.1655 ^ u_compare.s2_owner_here[21]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

Its path resistance in the extraction was 3.18 kohm before the ECO and 5.25
kohm after it. The ECO had upsized that leaf buffer to BUFx24 because of
this pin, which took the net's wires off, and the reroute went further
round. The ECO now moves a clock pin that its leaf buffer reaches only
round the band to the nearest leaf of the same tree (the same clock port or
gate) that reaches it. It found this pin alone::

    ECO: u_compare.s2_owner_here\[21\]$_SDFF_PN0_/CLK moved from clknet_leaf_174_clk_regs (24.4 um, across the SRAM band) to clknet_leaf_168_clk_regs (9.9 um)

2. Slew at SS
-------------

The 19 pins stood on nets that cross the band (``_13084_`` from ``_30434_``
at x 116 um to ``_30437_`` at x 85 um: 31 um apart, 97 um of wire). Only the
slow corner missed. The resizer found them on the extraction and buffered
each along its placement estimate, a Steiner tree straight over the SRAMs,
which needed no buffer (round 3 of atc_bank-route-9)::

    [INFO RSZ-0034] Found 20 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 20 nets.

The ECO now lists the pins that still exceed the margined limit (288 ps) on
the extraction after repair_design, swaps a buffer driver to BUFx6f and puts
a BUFx6f beside any other driver::

    ECO: 21 nets over 288.0 ps on the extraction, 3 buffers swapped, 18 added

A first attempt estimated every net from the global route instead of
placement, so that the resizer would buffer along the routed path. Its
repair ended with no slew miss and round 1 extracted to -1.4 ps of setup,
but the incremental global route took the wires off 242 nets that the
repair had not touched, detailed routing stopped at 250 violations (shorts
and end-of-line spacing in the channels between SRAMs), and round 2 stopped
on RSZ-0074. It was dropped.

3. Results
----------

Each round on the ECO's own extraction::

    ECO round 1, extracted: setup -89.3 ps, hold 5.5 ps, 2 slew and 0 capacitance misses
    ECO round 2, extracted: setup -25.2 ps, hold 8.0 ps, 0 slew and 0 capacitance misses
    ECO round 3, extracted: setup -15.2 ps, hold 8.0 ps, 0 slew and 0 capacitance misses

The table compares sign-off's figures on the two databases.

=============================== ================== ==================
Figure                          atc_bank-route-9   atc_bank-eco-2
=============================== ================== ==================
Setup WNS at SS (endpoints)     -38.9 ps (78)      -15.2 ps (72)
Setup TNS at SS                 -1.463 ns          -0.565 ns
Hold WNS at FF                  +8.0 ps            +8.0 ps
Slew pins over, SS / TT / FF    19 / 0 / 0         0 / 0 / 0
Worst slew at SS                0.3258 ns          0.288 ns
Register clock-pin slew, TT     187.9 ps           26.3 ps
Clock skew                      98 ps              51 ps
Cells, cell area                24,228, 3,694 um2  24,257, 3,697 um2
=============================== ================== ==================

The worst setup path now runs from ``u_compare.s2_owner_match[1]`` to
``u_output.s3_write_tag[0]``. The class of atc_bank-route-9
(``u_compare.s2_slot[0]`` to ``u_slots.slot_way[26]``) crosses the band
three times (routed nets of 104, 155 and 116 um where the cells stand 23,
50 and 31 um apart), so the setup miss has the same cause, and the
placement estimate that the setup repair uses hides it as it hid the slew.

4. Not run
----------

Only sign-off's slack, electrical, clock, routing and parasitics checks ran
on the trial. Routing passed (no router violation, short or open) and so did
the parasitics check, and the kit has no antenna rules. DRC, LVS, power, drop, crossings and a whole
``make signoff`` were not run, nor flat timing with the top. The trial ran
at 4 threads, and the flow's ECO at 8, so a rebuild can route differently.
