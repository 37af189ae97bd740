atc_top-route-5: the top with channel blockages, through detailed routing's first iteration
===========================================================================================

The top was synthesized, placed with the channel blockages
(flow/atc_top/blockages.tcl), given its tree (free branches delayed) and
routed globally by ``make`` (8 threads, commits 36ce81e to b8c6333), in a
build folder of its own.

Clock tree and hold cells (flow/common/hold_bulk.tcl), placement estimates::

    Hold pass 1: 3134 endpoints below 6.0, worst -155.2; 3004 inputs to delay, 0 paths limited by setup
    Hold pass 4: 387 endpoints below 6.0, worst -26.0; 31 inputs to delay, 351 paths limited by setup
    Bulk hold: 4316 cells
    worst slack max -246.79
    worst slack min -12.80

Global routing (-allow_congestion, ten extra iterations) ended with 771
gcells over capacity, on the horizontal layers of the spine, by three tracks
at most::

    M2             1576148        448081           28.43%             3 /  0 / 231
    M4             1767470        607604           34.38%             3 /  0 / 346
    M6             2438286        400361           16.42%             2 /  0 / 187
    Total         13965197       2143664           15.35%             8 /  5 / 771

On global-route parasitics the hold misses came back (4,856 endpoints), and
three passes of hold cells took them to 938. The hold cells first went in on
global-route parasitics, where each insertion routed its nets again: the
first pass of atc_top-place-8 had not ended after 20 minutes and was
stopped. They now go in on placement estimates (5 minutes a pass)::

    Hold pass 1: 4856 endpoints below 6.0, worst -153.0; 4274 inputs to delay, 436 paths limited by setup
    Hold pass 3: 938 endpoints below 6.0, worst -87.3; 394 inputs to delay, 435 paths limited by setup
    Bulk hold: 5781 cells
    worst slack max -337.30
    worst slack min -83.87
    tns max -1108827.12

The setup paths at that point, read again on placement estimates (-246.9 ps,
8,216 endpoints), were mostly from the return buffers' flags into the link
queue entries (stage 8), whose launch registers the free-branch delay had
made late (atc_top-cts-6)::

    3885 g_return[].u_return.two_held -> g_link[].u_link_queue.u_fifo.g_entry[].entry[]
    1331 g_return[].u_return.two_held -> g_return[].u_return.g_entry[].up_two[]

Detailed routing's first iteration took 22 minutes (8 threads, 11 GB) and
left 107,723 violations, most of them on M2 to M4::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Recheck             40      0  10750      0   9383      0   3498      0   1475      0    261      0     27
    Short                0      1   9419    707   5026    132   5440    110    754     29    524     11     52
    eolKeepOut           0      0  17607      0   7088      0  10911      0   1946      0    381      0     24

The second iteration stood at 89,565 a third of the way through, after
6.5 minutes. The bank had gone from 9,626 to 1,754 in its second iteration.
At this rate the router's 24 iterations would have taken many hours, and the
run was stopped. The top is now routed with two iterations and no ECO stage,
so that the later checks get figures; the congestion in the spine's western
half, where the link queues, the return buffers and the arbitration between
them stand at the placement density of 0.70, is left for the placement.
