atc_top-cts-6: free branches delayed, split, or left alone
=========================================================

The tree of atc_top-route-5 (placement with the channel blockages,
-no_insertion_delay, free branches delayed) missed setup by 337 ps after
global routing. Its worst paths ran from free registers that the delay had
moved late into free registers that it had left early::

    clkbuf_free_401/Y (HB4xp67_ASAP7_75t_L)   556.2
    clkbuf_free_402/Y (BUFx4_ASAP7_75t_L)     589.5
    clkbuf_leaf_172_clk/Y (BUFx12_ASAP7_75t_L)  621.4
    g_return[0].u_return.two_held$_SDFF_PN0_/CLK   623.8    (launch)
    ...
    clkbuf_leaf_33_clk/Y (BUFx12_ASAP7_75t_L) 1449.2
    g_link[2].u_link_queue.enqueue_count[3]$_SDFF_PN0_/CLK  1450.3   (capture)
    -237.9   slack (VIOLATED)

The delay went ahead of leaf buffers that clock free registers alone; a leaf
that also clocks a clock gate kept its free registers undelayed, 175 ps
before the others.

Two more trees were built from the same placement (3 and 4 threads, the
project's hooks, no repair, no hold cells) and read at SS with the
implementation constraints:

- Free branches left alone (ATC_FREE_BRANCHES = 0)::

    EXP setup WNS -292.0 TNS -124578.5   hold(fast) WNS -132.6
    EXP free       n  3773 min 230 p10 500 mean 519 p90 549 max 602
    EXP gated      n 14752 min 623 p10 636 mean 653 p90 676 max 711
    EXP hold endpoints 5726 setup endpoints 964

- Free branches delayed, with the free registers of mixed leaves moved to a
  net of their own behind the delay::

    49 of them clock gates too; their free registers were split off
    345 leaf buffers of free registers delayed with 817 cells
    EXP setup WNS -248.6 TNS -365217.4   hold(fast) WNS -112.2
    EXP free       n  3773 min 230 p10 592 mean 630 p90 675 max 703
    EXP gated      n 14752 min 615 p10 633 mean 649 p90 670 max 713
    EXP hold endpoints 2301 setup endpoints 7878

Most of the top's long paths run from free registers into gated ones (the
return buffers' flags into the link queue entries, stage 8), and they gain
from the gated registers standing 130 ps later. Left alone, the free
branches leave 964 endpoints missing setup instead of 7,878, and the worst
paths are the fewer ones from gated registers into free ones::

    184 g_ingress[].u_ingress.window1[] -> u_issue.issue_lookup[]
    176 g_ingress[].u_ingress.window0[] -> u_issue.issue_lookup[]

The free branches are no longer delayed on the top; the hold misses that the
delay had saved are mended by the hold cells in bulk. The split of mixed
leaves stays in the hook for a level that asks for the delay.
