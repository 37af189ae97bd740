atc_top-cts-1: first clock trees of the top
===========================================

The top was taken from atc_top-place-6 into the clock tree step three times
(8 threads), against the views of the routed bank. None reached global
routing before the session ended. No figure here is a sign-off figure.

The first repair after the tree started at -495 ps on the scan enable pins of
the partitions, whose views ask for more than a core period there. Scan
enable is held in both sign-off modes, so the implementation constraints no
longer time it (a first try with a multicycle path turned hold at the
management-clock registers into a 19.6 ns miss, which the repair began to
buffer; it was stopped). The next run started at -303.7 ps with 7,916
endpoints missing and stood at -108.4 ps, TNS -6.0 ns, on a clock gate's
enable in the link queue after 600 iterations::

    606* | ... | -108.441 | -6031.1 | -53380.5 | 7916 | g_link\[3\].u_link_queue.u_output_gate.u_icg

Free registers stood at 532.5 ps of clock latency and gated ones at 539.3 ps.
The repair was stopped for time. Open: the gate enables and the partition
port paths after the tree, routing, GDS and the sign-off run of the top.
