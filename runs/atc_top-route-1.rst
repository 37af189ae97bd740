atc_top-route-1: global route of the first tree, without repair
================================================================

The clock tree of the top was built from atc_top-place-6 (8 threads) with the
hook's timing repair left out, and taken to global routing. After the tree,
the setup WNS at SS was -290.8 ps. Global routing ended on GRT-0116 after 30
extra iterations, with 24 gcells over by one track in a design that used 20%
of the resources::

    M2             1576065        513642           32.59%             1 /  0 /  1
    M4             1586365        573413           36.15%             1 /  0 / 12
    M6             2283938        361742           15.84%             1 /  0 / 11
    Total         12718166       2603335           20.47%             3 /  0 / 24
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
    [ERROR GRT-0116] Global routing finished with congestion.

The gcells over lie on the spine's centre line (y = 162.5 um) and beside the
partitions' edges (capacity 3). The platform takes 25% of every layer's
tracks off; the top now keeps that on M2 only and takes 15% off M3 to M7
(flow/atc_top/global_route_pre.tcl).
