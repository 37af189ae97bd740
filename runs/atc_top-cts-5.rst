atc_top-cts-5: clock tree with and without the channel blockages
=================================================================

The top was placed twice from the same synthesis at a density of 0.70
(8 threads): once as configured (atc_top-place-8) and once with soft
blockages over the core outside the spine (flow/atc_top/blockages.tcl, 6
threads). Placed timing at SS with ideal clocks::

    without blockages   func   setup_wns_ps     -60.7 setup_tns_ps     -1204.7 hold_wns_ps    -17.0
    with blockages      func   setup_wns_ps     -55.7 setup_tns_ps     -1491.7 hold_wns_ps    -17.9

Cells left outside the spine (y 136.35 to 186.3 um), read from the placed
databases::

    without blockages   outside spine: 5347 cells, 871 um2, 1263 flops
    with blockages      outside spine: 638 cells, 91 um2, 103 flops

On each placement a tree was built as configured (3 threads each, the
project's hooks with the free branches delayed, no repair, no hold cells)
and read at SS with the implementation constraints. Arrivals at register
clock pins in ps::

    without blockages
    EXP setup WNS -345.0 TNS -398168.0   hold(fast) WNS -151.3
    EXP free       n  3773 min 90 p10 677 mean 726 p90 794 max 852
    EXP gated      n 14752 min 643 p10 691 mean 747 p90 775 max 800
    EXP wirebufs 186
    EXP hold endpoints 3120 setup endpoints 7078

    with blockages
    EXP setup WNS -246.8 TNS -293347.2   hold(fast) WNS -107.4
    EXP free       n  3773 min 230 p10 574 mean 623 p90 675 max 704
    EXP gated      n 14752 min 618 p10 634 mean 649 p90 671 max 706
    EXP wirebufs 79
    EXP hold endpoints 2506 setup endpoints 7639

With the registers in the spine alone the tree's region is the spine, the
builder needs 79 buffers on long clock nets instead of 186, and the gated
registers stand within 37 ps (10th to 90th percentile) instead of 84. The
blockages were kept.

The tree of the first placement, built in the flow with hold cells in bulk
after it (flow/common/hold_bulk.tcl, four passes), went from 4,083 endpoints
under the hold margin to 533, with 5,706 cells::

    Hold pass 1: 4083 endpoints below 6.0, worst -245.2; 3791 inputs to delay, 6 paths limited by setup
    Hold pass 4: 533 endpoints below 6.0, worst -102.8; 105 inputs to delay, 415 paths limited by setup
    worst slack max -340.25
    worst slack min -27.48

That run (atc_top-place-8) went on to global routing, which ended with 671
gcells over capacity (M2 222, M4 233, M6 205). Its hold cells after global
routing went in on global-route parasitics, where every insertion routed its
nets again; the first pass had not ended after 20 minutes, and the run was
stopped for the placement with blockages (atc_top-route-5).
