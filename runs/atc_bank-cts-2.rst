atc_bank-cts-2: clock tree hooks, hold cells and the west margin
================================================================

The bank was taken through the clock tree step and global routing several
times from one placement (scratch folders, 4 and 8 threads), after the first
full run (``make bank-final``) stalled in global routing: it was stopped after
19 minutes of congestion iterations, in each of which the router took the
non-default rule off one more clock net.

1. Clock tree
-------------

Clock arrivals at the fast corner were read at every register clock pin and
SRAM clock pin (propagated clocks, placement parasitics). With each SRAM pin
hung on the nearest leaf net, the register files were clocked 80 to 120 ps
after their neighbouring registers::

    165.21         network latency u_output.s3_write_xlat_data[3]$_DFF_P_/CLK
           298.97 network latency g_wait_file[0].u_regfile.u_macro/rclk

Each SRAM clock pin now gets a BUFx12 of its own beside it, driven from the
net that drives the nearest leaf buffer, so it is clocked at the depth of the
registers around it (``flow/common/clock_tree_post.tcl``). The stock
clustering replaced the forced clusters of 20 sinks, and ``-balance_levels``
was dropped, since the tool reports it obsolete (CTS-0132).

Most hold repairs were on SRAM inputs, whose views ask 50 ps of hold. The
kit's hold cells (HB1xp67 to HB4xp67) are barred by the platform with every
``*xp*`` cell; freed for the repair after the tree, they cut the repair from
2,639 buffers to 117 on the same placement and tree.

The table compares the hook versions on the same placement (hold margin 6 ps).

================================ ============= ============= =============
Figure                           leaf net      own buffer    own buffer,
                                 (first run)                 hold cells
================================ ============= ============= =============
Hold endpoints before repair     1,068         882           882
Hold buffers inserted            3,616         2,639         117
Setup WNS after repair (SS)      +30.0 ps      +31.2 ps      +31.2 ps
Hold WNS after repair (FF)       +9.3 ps       +5.6 ps       +5.6 ps
================================ ============= ============= =============

The first run had a hold margin of 10 ps; the others 6 ps.

2. Global routing
-----------------

With the hold cells, global routing (10 congestion iterations, congestion
allowed, no repair) still left 1,402 overflows, 1,016 of them on M2 and
1,144 in cells of no capacity::

    M2              333621        118188           35.43%             5 /  0 / 1016
    M4              339956         87312           25.68%             4 /  0 / 325
    Total          1435109        435273           30.33%            10 /  8 / 1402

Binned by 10 um, they lie at x = 20 to 40 um: over the west tag SRAM, in the
4 um gap between it and the register files, and beside the files. The SRAM
band stood centred, with a 19.6 um margin at each end, and the register files
stood back to back over the west tag SRAM with one pin edge facing west. The
cells in the west margin could reach the rest of the bank only through the
gaps above and below the files (the bank routes east and west on M2 and M4
only), and the router pushed wires over the SRAM.

3. Fix
------

The band now stands against the west edge, and both register files are
mirrored with their pins facing east and a 15 um channel between them
(``flow/atc_bank/macros.tcl``). The next run is the full flow from the
floorplan.

4. Not checked
--------------

No detailed routing was run on these trials.
