atc_top-route-3: global route allowed to end with congestion
============================================================

From the unrepaired tree of atc_top-route-2, global routing ran ten extra
iterations with -allow_congestion (557 s) and ended with 612 gcell
overflows, 14.7% of the resources used::

    M2             1576063        458099           29.07%             3 /  0 / 168
    M4             1767470        583212           33.00%             2 /  0 / 249
    M6             2438286        363748           14.92%             5 /  0 / 176
    Total         13965112       2056393           14.73%            10 /  8 / 612

The flow's own incremental route that follows (the power recovery step)
ends without that flag and stopped on GRT-0116. The top's pre-route hook now
gives the flag to every global_route that ends an incremental route, and the
ECO's incremental route carries it too.

Run again with that (601 gcells over after the same ten iterations), the
flow's antenna repair after global routing found no
violation and no diode cell, and the next estimate from global routes then
stopped on EST-0005 (no global routes). The kit has no antenna rules, and
the top now skips that repair (SKIP_ANTENNA_REPAIR = 1); the repair after
detailed routing stays. In atc_top-route-4 the estimate then read the routes.
