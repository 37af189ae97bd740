atc_top-route-2: global route with the free branches delayed
=============================================================

The tree of atc_top-cts-4's kind, not repaired (ATC_CTS_REPAIR = 0), stood at
-251.8 ps setup and -250.2 ps hold after the hook. Global routing with 15% of
M3 to M7 taken off still found gcells over capacity after each round of its
30 extra iterations, counted from its congestion reports::

    congestion-5.rpt  1464
    congestion-10.rpt  658
    congestion-15.rpt  679
    congestion-20.rpt  495

Almost all lie in the spine between x = 125 and 175 um and y = 130 and
190 um, over the link queues and their gated branches. At about three
minutes an iteration it was stopped after the twentieth. The top's global
route now ends after ten extra iterations and leaves what is over to detailed
routing (-allow_congestion); the spine's cell density there is the cause to
take up in the next placement.
