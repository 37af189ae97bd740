atc_bank-route-23: density 0.55, M3 to M5 at 0.2, setup lost at the global route
================================================================================

The bank of commit cc072d7 (the RTL of 1152fd9, a placement density of
0.55, the tree step's parent copies for leaves alone, and M3 to M5 held
back by 0.2 instead of 0.25 in the global route) was built by ``make
bank-views`` from its synthesis on, at 8 threads. Its placement and tree
repeated those of atc_bank-route-19. The route stage stopped in the
incremental global route of its hold repair.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Tree, placement estimates            setup +9.8 ps, hold +4.5 ps (as
                                     atc_bank-route-19)
Global route                         0 overflow (35.7% of the tracks)
Setup repair at the global route     507 endpoints, from -411.8 ps to
                                     -117.6 ps (TNS -3,222.8 ps), "Unable
                                     to repair all setup violations"
Hold repair at the global route      152 endpoints from -67.7 ps; its
                                     incremental route stopped on
                                     GRT-0232 (congestion too high)
==================================== =====================================

The flow's own lines::

    final |  4 |  266 |  91 |  1 |  26 | +0.1% | -117.561 | -3222.8 | -485.3 | 7 | u_output.s3_write_valid$_SDFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Diagnosis
---------

A global route of the tree's database with the same adjustments (4
threads, outside the flow) timed the worst path at SS at -297.8 ps, from
the walk unit's page register to the output stage's write-valid register.
Its launch clock passes the walk's command gate and arrives at 429.5 ps,
its capture clock at 347.1 ps, and five nets of its data path carry 21 to
28 fF (wires of 100 um or more) with slews of 180 to 300 ps::

     1   27.00  300.56  111.72  804.22 ^ _36136_/Y (OR4x1_ASAP7_75t_SL)
     1   28.05  187.15   71.13 1021.59 ^ place3123/Y (BUFx2_ASAP7_75t_L)
     2   21.69  256.95   87.09 1235.10 ^ _36140_/Y (AO21x1_ASAP7_75t_SL)
     2   24.50  181.54   58.90 1426.81 v _40001_/Y (NAND2x1_ASAP7_75t_SL)
                                       -297.82   slack (VIOLATED)

The placement estimates after the tree had held this path within the
period, so the walk unit and the output stage stand far apart in this
placement, and the wires between them are not buffered. The same
placement had overflowed the global route by 20 gcells at 0.25
(atc_bank-route-19), which hid this. Not yet tried: a placement that keeps
the walk unit's comparison near the output stage, or buffering of these
nets ahead of the global route.

Not run: detailed route and everything after it.
