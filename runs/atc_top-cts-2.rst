atc_top-cts-2: the clock tree with and without the partitions' insertion delay
===============================================================================

Clock trees were built from the same placement (atc_top-place-6), 4 threads
each, with the project's hooks up to gate balancing and no timing repair, and
read with the implementation constraints. The first used the arguments of
atc_top-cts-1; the second added -no_insertion_delay. Two more, with
-delay_buffer_derate 0.5 and with -balance_levels, gave the first's and the
second's figures exactly. The last is the second with the free branches
delayed (below). Arrivals are at
register clock pins at SS, in ps (free: registers of clk and mgmt_clk on no
clock gate; gated: registers behind the 196 clock gates)::

    EXP setup WNS -290.8 TNS -453818.0   hold(fast) WNS -128.6
    EXP free       n  3773 min 184 p10 815 mean 881 p90 952 max 1019
    EXP gated      n 14752 min 890 p10 900 mean 925 p90 976 max 992
    EXP icg        n   196 min 746 p10 774 mean 806 p90 857 max 872
    EXP bankpin    n     8 min 466 p10 466 mean 515 p90 552 max 552

    EXP setup WNS -225.8 TNS -247606.0   hold(fast) WNS -132.3
    EXP free       n  3773 min 184 p10 507 mean 559 p90 656 max 716
    EXP gated      n 14752 min 620 p10 626 mean 729 p90 792 max 849
    EXP icg        n   196 min 508 p10 511 mean 612 p90 664 max 691
    EXP bankpin    n     8 min 467 p10 467 mean 517 p90 605 max 605

    EXP setup WNS -251.8 TNS -346250.6   hold(fast) WNS -144.2
    EXP free       n  3773 min 184 p10 667 mean 723 p90 799 max 813
    EXP gated      n 14752 min 616 p10 623 mean 725 p90 786 max 842
    EXP icg        n   196 min 505 p10 508 mean 607 p90 660 max 685
    EXP bankpin    n     8 min 466 p10 466 mean 515 p90 603 max 603

With the insertion delay balanced, the builder put the clock gates and the
partitions on one tree and the free registers on another behind eleven
BUFx24 delay buffers (280 ps). The gates then stood 300 ps or more before the
registers that compute their enables, and 8,230 endpoints missed: 120 gate
enables, 430 partition inputs and 7,655 register inputs. Without it, 3,100
endpoints missed. The partitions' registers, about 250 to 350 ps behind their
clock pins, then stand 40 to 90 ps after the top's gated registers; the free
registers of clk stood about 150 ps before the gated ones (84 ps at FF), and
the hold repair after the tree then faced 9,805 endpoints and was stopped
after 3,490 iterations (about 20 minutes) at -66 ps (TNS -60 ns).

The last tree delays each leaf buffer that clocks free registers alone by
hold cells and a BUFx4 (302 leaves, 1,037 cells), so that free and gated
registers stand at the same mean. Hold misses at FF fell from 8,759
endpoints (TNS -389 ns) to 3,987 (TNS -143 ns); setup at SS went from -225.8
to -251.8 ps (TNS -248 to -346 ns), since most paths run from free to gated
registers and had gained from the difference. The flow now builds the top's
tree with -no_insertion_delay and the free branches delayed.

The dummy loads that the tree builder hangs on leaf nets (clkload*, open
inverters) first kept 1,588 of the leaves out of that count; they are now
passed over.

The gate balancing compared each gate with the mean of all free registers,
mgmt_clk's among them; it now compares it with the free registers of its own
clock.
