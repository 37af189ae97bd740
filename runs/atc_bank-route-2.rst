atc_bank-route-2 and atc_bank-route-3: global routing of the moved band
=======================================================================

atc_bank-route-2 was the first full run after the SRAM band was moved against
the west edge (runs/atc_bank-cts-2.rst). Global routing ended with no
overflow, and the repair at global routing reached -65.2 ps of setup (TNS
-0.49 ns). Its hold repair stayed at one endpoint::

    u_compare.s2_upgrade[2]$_SDFF_PN0_/SI   -92.8 ps

A trial global route of the same tree showed why: a leaf buffer inside the
channel between the translation SRAMs was driven from east of them, and its
net went round the SRAM (139.7 ps for that leaf at the fast corner). The run
was stopped during that repair.

atc_bank-route-3 tried to keep all logic out of the SRAM channels with soft
placement blockages. The SRAM pins then reached logic north of the band
through the channels, and global routing failed::

    M2              332824        180195           54.14%             3 /  1 / 4399
    Total          1435262        743431           51.80%             9 / 11 / 8760
    [ERROR GRT-0116] Global routing finished with congestion.

The blockages were taken out again, and the leaves in the band were handled
in the clock tree hook instead (atc_bank-route-4 and -5).
