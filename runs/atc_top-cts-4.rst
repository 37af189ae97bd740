atc_top-cts-4: clock tree with the free branches delayed, with repair
======================================================================

The tree of atc_top-cts-2's last kind (free branches delayed: 302 leaf
buffers, 1,037 cells) was built with the hook's repairs, 8 threads. After the
tree 6,236 endpoints missed setup; the repair worked on the worst tenth for 62
minutes and was stopped. Its worst endpoint was a link's output port, and
late in the run the worst slack jumped from -85.8 to -190.6 ps::

    [INFO RSZ-0094] Found 6236 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 623 out of 6236 (10.00%) violating endpoints...
         990* |       3 |     719 |      265 |     13 |    53 |    +0.0% |  -85.823 |    -4339.3 |   -52746.0 |   6236 | xreq_valid[0]

The top's tree is no longer repaired in its own step (ATC_CTS_REPAIR = 0):
hold is repaired after global routing, and setup by the ECO on the routed
database (ATC_GRT_SETUP_REPAIR = 0).
