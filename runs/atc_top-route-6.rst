atc_top-route-6: the top routed to GDS, with detailed routing bounded
======================================================================

``make`` (8 threads, commit e402938 for synthesis to global routing, ed86f89
for detailed routing and later stages) took the top from the placement of
atc_top-route-5 (channel blockages, density 0.70) through a tree with the
free branches left alone, hold cells in bulk after the tree and after global
routing and global routing. The flow's make passes the route stage's
settings when the stage starts, so the bound of two iterations, set after
the stage had started, did not reach the router, which ran on with its
earlier bound of 24; it was stopped in its fourth iteration. Detailed
routing was then run again from the global route, with one iteration
(DETAILED_ROUTE_END_ITERATION = 1), and the flow's final stage and GDS
followed (the flow's own targets, 8 threads, in the same folder). The top
has no ECO stage while its routing does not converge.

Clock tree and hold cells, placement estimates::

    Hold pass 1: 6442 endpoints below 6.0, worst -134.3; 6228 inputs to delay, 0 paths limited by setup
    Hold pass 4: 781 endpoints below 6.0, worst -26.7; 278 inputs to delay, 490 paths limited by setup
    Bulk hold: 9254 cells
    worst slack max -292.38
    worst slack min -18.45

Global routing::

    M2             1576148        449527           28.52%             4 /  0 / 236
    M4             1767470        607935           34.40%             3 /  0 / 347
    M6             2438286        404480           16.59%             3 /  0 / 199
    Total         13965197       2160661           15.47%            11 /  4 / 790

On global-route parasitics 6,093 endpoints missed hold again; three passes
of hold cells left 2,080, at a cost in setup::

    Hold pass 1: 6093 endpoints below 6.0, worst -230.4; 5008 inputs to delay, 598 paths limited by setup
    Hold pass 3: 2080 endpoints below 6.0, worst -123.4; 1244 inputs to delay, 608 paths limited by setup
    Bulk hold: 9270 cells
    worst slack max -489.16
    worst slack min -89.61
    tns max -1329003.62

The tree's arrivals on global-route parasitics spread far wider than on the
placement estimates that the tree and its hold cells were sized on, so that
18,524 hold cells went in, and the second round cost 200 ps of setup.

Detailed routing (8 threads, 12.4 GB at most), first run: 176,653
violations after the first iteration (32 minutes, beside another run), 114,717
after the second and 114,635 after the third (about 25 minutes each), most of
them shorts and end-of-line spacing on M2 to M4. After the second::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0  10485    918   7102    267  10398    265   2056    117   2497    107    366
    eolKeepOut           0  12585      0   9461      0  18368      0   6086      0   2728      0    423

Detailed routing was run again from the global route with one iteration
(8 threads): it ended with the same count as the first run's first
iteration, 176,653 violations. The final stage and GDS that follow it had
not ended at the stop.
