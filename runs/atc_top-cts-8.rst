atc_top-cts-8: registered return grants, through the tree with setup repair
===========================================================================

The routed top of atc_top-route-11 missed setup by 256.1 ps at SS in the
return arbitration, whose loop ran from every column's head status through
the link arbiters to every column's entry enables in one cycle. Commit
06d3fc7 registers the grants at the west end (``atc_return_arbiter``,
specification section 3.2): the status crosses the spine in one cycle and the
grants in the next, and the arbiter takes its grants in flight out of each
buffer's three-entry view. The same commit gives each link its own west port
gate, turns on setup repair over every endpoint after the tree (hook
``flow/atc_top/clock_tree_post.tcl``, ``TNS_END_PERCENT = 100``) and slew
repair after global routing.

The top was built from that commit in the main build folder with the views of
atc_bank-route-9, at 8 threads, through synthesis, placement and the tree, and
stopped during global routing, once the tree's report had shown the next
cause. The tree step took 10.6 minutes, 283 s of it in the setup repair::

    Bulk hold: 2037 cells
    worst slack max -181.08
    [INFO RSZ-0094] Found 254 endpoints with setup violations.
    Took 283 seconds: repair_timing ... -repair_tns 100 -setup -verbose
    Bulk hold after setup repair: 0 cells
    worst slack max -87.65
    worst slack min 6.00
    tns max -3447.89

The table compares the tree step with atc_top-route-11 (run C, no repair).

=============================== ==================== ====================
Figure after the tree, SS        atc_top-route-11 C   atc_top-cts-8
=============================== ==================== ====================
Setup WNS before repair          -204.9 ps            -181.1 ps
Setup WNS after repair           (no repair)          -87.7 ps
Endpoints missing setup          4,487 (routed)       254, then 132
Hold WNS at FF                   -3.7 ps              +6.0 ps
Hold cells                       2,229                2,037
=============================== ==================== ====================

The return arbitration no longer appears among the misses. The 132 endpoints
left after the repair, read on the tree's database with placement parasitics
at SS (one corner loaded), fall into these classes::

      4   -112.3 xreq_ready[*] -> g_link[*].u_link_queue.u_output_gate.u_icg/ENA
     57   -103.7 xreq_ready[*] -> g_link[*].u_link_queue.u_fifo.filled[*]/D
     16    -80.9 xreq_ready[*] -> g_link[*].u_link_queue.u_fifo.front[*]/D
     46    -20.5 atscpl_data[*] -> g_link[*].u_inbound.in_data[*]/D
      1    -19.2 u_issue...available -> g_ingress[*].u_ingress.u_window0_gate.u_icg/ENA
      1    -10.2 u_reset_tree.u_east_sync.stage2 -> lkup_ready[*]
      2     -6.9 u_issue.issue_bank[*] -> g_bank[*].u_bank/req_lookup[*]

Diagnosis and fix
-----------------

The worst class is the west ready input. It reached the link queue's output
clock gate and, through the pop, the queue's fill level and read pointer, in
the 420 ps that the port budget leaves, and a clock gate's clock stands ahead
of its registers'. Commit 2fdd0f3 pops the queue on registered state alone,
into the output register when that is free and otherwise into a spare
register, which goes out first; ``xreq_ready`` then only selects the output
register's next word, as a multiplexer ahead of plain flops. The hit keeps its
11 cycles and the workload its 3.674 hits a cycle. The same commit registers
the ATS slot pick before it goes east: before the repair, the pick reached
column 0's ATS station gate 86.8 ps late. The rest, within 21 ps, is left to
the repair after global routing and to the ECO on the routed top, which is
now on (``TOP_ECO``).

Not run: global and detailed routing of this netlist, and sign-off. The
figures come from the flow's logs and from a timing session on
``4_1_cts.odb`` with the tree's SDC.
