atc_bank-route-4: first routed bank and its sign-off run
========================================================

The bank went from synthesis to GDS with ``make bank-final`` (8 threads, 23
minutes) on the clock tree and global-route hooks of commit 6c7dbd8, and was
then run whole through ``signoff run signoff/atc_bank.toml`` (6 cores, 15
minutes).

1. Flow
-------

Global routing after the repair left no overflow; detailed routing ended at
no violation, and the antenna check found none::

    Total          1435219        411338           28.66%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

At global routing the repair ended at -36.7 ps of setup and -34.1 ps of hold.
The flow's own drop analysis read 1.09% on VDD and 1.19% on VSS.

2. Sign-off
-----------

Every check that needs a routed layout ran. Those that passed include
gate-level simulation, equivalence, crossings, placement, macros, grid,
routing, antenna, power, static drop, DRC, LVS (metal traced to pins; the kit
has no device deck), corners, parasitics, SDC, constraints and exceptions.
The failures were:

================ ========================================================
Check            Figure
================ ========================================================
slack            setup -60.8 ps (func, SS, 294 endpoints, -5.9 ns in all);
                 hold -9.8 ps (FF, 9 endpoints)
electrical       69 pins over the slew limit at SS (worst 0.463 ns against
                 0.32); one output at 23.4 fF against 23.04; 17 leaf clock
                 inputs at 0.329 ns at FF
clocks           one register clock pin at 71.1 ps of slew at TT, against 60
structure        the eight response bits that the interface keeps at zero
                 were not listed as constant outputs
mutants          24 of 30 caught in the bank's own draw (needs 26)
================ ========================================================

The worst setup path is one of clock skew, not logic: it is launched at
412 ps of clock latency and captured at 350 ps::

    clkbuf_4_2_0_clk_regs/Y (BUFx12_ASAP7_75t_L)   fanout 23, 45.2 fF
    u_compare.s2_owner_match[1]$_SDFF_PN0_/CLK      0.4120
    u_slots.slot_filled[45]$_SDFFE_PP0P_/CLK        1.3505 (capture edge + 350.5 ps)
    -0.0608   slack (VIOLATED)

The hook that moved leaf buffers inside the SRAM band to a parent north of
it had put 9 more leaves on that net. The 17 slow leaf inputs at FF are on
the same moved leaves.

3. Fix
------

Moved leaves now get a copy of their parent buffer, driven from the parent's
own input and placed just north of the band above them, so the parent keeps
its load and the leaves their depth (``flow/common/clock_tree_post.tcl``).
The eight constant response bits are listed under ``[[allow]]`` with their
reason. An ECO stage (``flow/common/eco.tcl``) repairs slew, capacitance,
clock-pin slew, setup and hold on the routed database with its extracted
parasitics; a trial on this database routed clean (no DRC or antenna
violation) but was not timed by sign-off.
