atc_top-cts-7: clock distribution designed from the floorplan
==============================================================

The top's clock was built by the stock tree builder with
``-no_insertion_delay``. In atc_top-route-10 the port registers spread
143 ps from their mean at SS against the specification's limit of 50 ps (866
of 1,490 over), the partitions' registers stood after the top's, and 8,133
hold cells went in after the tree. The builder balanced the gates' inputs
against the free registers, so every register behind a gate stood a gate and
a tree later, and it had no way to take the partitions' pins earlier by their
own insertion delay.

The new distribution (specification, section 9.1) is a buffered feed from the
clock port through the channel between columns 1 and 2, a binary trunk on the
spine's centre line to one tap for each column, and at each tap a partition
branch and a spine branch that splits into the column's gates and its free
registers. The builder builds only the trees below those branches and below
each gate (``-clk_nets``, 205 nets). After the tree every group (a column's
partitions, a column's free registers, a gate's registers) is delayed to the
latest group's mean at SS by BUFx4 steps ahead of its roots, the shared part
first. Its log::

    Partition insertion delay at the slow corner: 307.9 ps
    Balance pass 1: target 742.8 ps, 104 roots to delay
    Balance pass 4: 247 buffers in all, 26.0 ps each
    Hold pass 3: 6 endpoints below 6.0, worst 4.9; 6 inputs to delay, 0 paths limited by setup
    Bulk hold: 1995 cells

Both trees were built from the same placement (3_place.odb of
atc_top-route-10) by the flow's CTS step at 4 threads, with hold cells in bulk
and no timing repair, and read on placement estimates, one corner to a
session, with the flow's SDC. Arrivals are the mean of the early and late
arrival at each clock pin, as the port budgets take them. Partition registers
are the pin's arrival plus the bank view's insertion delay (minimum, maximum,
their mean).

The table compares the stock tree (commit 241dde1) with this one (commit b657fbc).

=========================================== ====================== ======================
Figure                                      Stock tree             This tree
=========================================== ====================== ======================
Top registers, SS, 10/50/90th pct, max (ps) 488 / 594 / 622, 676   683 / 693 / 703, 725
Top registers, FF, 10/50/90th pct, max (ps) 312 / 369 / 392, 438   444 / 450 / 456, 480
Free against gated mean, SS (ps)            489 against 601        694 against 693
Port registers from their mean, SS          89.0 ps (1,045 over)   15.0 ps (none over)
Port registers from their mean, TT          67.5 ps (217 over)     12.5 ps (none over)
Port registers from their mean, FF          55.8 ps (9 over)       10.7 ps (none over)
Partition registers against top mean, SS    +179 to +202 ps        +5 to +8 ps
Partition registers against top mean, TT    +147 to +167 ps        +16 to +18 ps
Partition registers against top mean, FF    +131 to +150 ps        +24 to +26 ps
Partition registers, SS (ps)                705 to 833             646 to 754
Hold cells after the tree                   8,133                  1,995
Clock-pin slew, worst register, SS/TT/FF    134.0 / 129.0 / 129.3  54.1 / 50.8 / 49.7
Clock-pin slew, partition pin, SS/TT/FF     132.6 / 121.8 / 120.0  57.9 / 51.9 / 50.0
Setup WNS (TNS), SS                         -229.4 ps (-88.9 ns)   -222.8 ps (-477.1 ns)
Setup WNS, FF                               +66.4 ps               +75.5 ps
Hold WNS, SS / FF                           +6.3 / -22.8 ps        +19.8 / +3.1 ps
Clock buffers (with the builder's loads)    3,971                  4,280
=========================================== ====================== ======================

The port registers' spread is within the limit at every corner, and the same
against the mean of all the top's registers (14.8 ps at SS). The partitions'
registers end 5 to 8 ps after the top's mean at SS, the balancing corner, and
24 to 26 ps after it at FF, where the top's buffer chains are relatively
faster than the bank's view.

Hold cells fell by a factor of four, not ten. About 900 of the 1,995 delay
the east and west input registers (u_ingress, u_inbound). Their inputs have a
minimum delay of zero from the register nearest the mean, which is timed
early (0.95) against the capturing register's late arrival (1.05) with no
reconvergence credit::

    0.6  491.5 ^ g_link[0].u_link_queue.u_fifo.g_entry[2].entry[32]$_DFF_P_/CLK
    0.0  491.5 ^ input external delay
    ...
    0.3  563.8 ^ g_ingress[0].u_ingress.east_lookup[5]$_DFF_P_/CLK

(FF, from the first balanced tree), so every input needs about 75 ps of
delay once the input registers stand at the mean, where the stock tree had
clocked them 60 to 90 ps early. The rest are short paths between branches
that diverge at a tap. Setup TNS rose from -88.9 to -477.1 ns at SS: most of
the top's long paths run from free registers into gated ones, which gained
about 110 ps from the stock tree's skew (atc_top-cts-6). The worst slack is
the same.

Three earlier builds of this run were discarded. With the balancing target
taken afresh in each pass it crept up by 88 ps in four passes (top registers
at 830 ps at SS). With a first-pass buffer delay of 20 ps against the 26 ps
that a BUFx4 gives, and later with a delay share below zero at a spine branch,
groups ended up to 60 ps over the target.

Not checked here: the tree was not routed, so neither the clock-only route of
flow/atc_top/global_route_pre.tcl nor sign-off has seen it. 20 to 22 pins
inside the builder's trees exceed 60 ps (worst 96.7 ps at SS at a leaf input
of column 2's free registers), and the management clock's first buffer sees
186.7 ps at SS from the port's driving cell; no register clock pin is over.
The 247 balance buffers and the 1,995 hold cells sit on placement estimates.
