atc_top-route-4: global route with congestion allowed, hold repair stopped
==========================================================================

From the unrepaired tree of atc_top-route-2 (8 threads), with the antenna
repair after global routing off and every incremental route allowed to end
congested, global routing took 571 s and ended with 601 gcells over::

    Total         13965112       2050742           14.68%             9 /  9 / 601

The hook's slew repair then put 110 buffers on 68 nets (153 s). Hold repair
on global-route parasitics found 7,992 endpoints missing, the worst on scan
inputs of the issue and return logic::

    [INFO RSZ-0046] Found 7992 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -252.013 | -266882.094 | u_issue.g_link[2].g_pool[3].u_slot.count[0]$_SDFF_PN0_/SI
          750 |      15 |    1378 |            0 |    +0.1% | -229.970 | -205883.391 | u_issue.issue_set[28]$_DFF_P_/SI

At about 2 s an iteration (1,378 buffers in 27 minutes, TNS from -267 to
-206 ns) it would have taken hours more, and it was stopped
before detailed routing.

What limits the top, as these runs read:

- The spine over the link queues (x 125 to 175 um, y 130 to 190 um) is
  too dense to route: 601 gcells over after global routing, where the rest of
  the die uses 15% of its tracks. The next placement needs a lower density
  there, or the link queues spread along the spine.
- The clock tree spreads its registers' arrivals over about 150 ps between
  the 10th and 90th percentile at SS (atc_top-cts-2), so short paths,
  scan shift paths above all, miss hold by up to 250 ps. The tree's
  structure, not the repair, has to take that up.
- Hold repair on the whole top runs at 1 to 2 s an iteration, which puts a
  repair of 8,000 endpoints at several hours.
