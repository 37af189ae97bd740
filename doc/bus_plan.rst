====================
MASHHAD-ATC Bus Plan
====================

1. Buses
========

The top level of MASHHAD-ATC connects eight bank partitions, two rows of four
around a 63.45 um spine, to the ingress at the east end of the spine, to the
return columns beside each column of partitions, and to the link, fill and
register logic at the west end and the centre. Every partition port is
registered inside the partition at its pin edge, and the spine logic registers
each bus at its own end. Each bus is therefore one register-to-register
transfer of one ``clk`` cycle. The return path is the one bus with pipeline
stations, one in each return column (section 1.1).

The buses are listed below with their widths from the RTL and their planned
routes and layers. Vertical segments on M5 and M7 join the spine to the
partition pins, which are on M5.

======================= ========================= ============================== ========
Bus                     Width                     Route                          Layers
======================= ========================= ============================== ========
Link request buses      4 x 107, then 102 per     spine, east end to a 4:1       M6
                        partition                 select beside each partition
Bank return buses       86 per partition, 78      each partition to its column;  M5, M7
                        loaded                    the fill-queue pop to the
                                                  west end
Return path             560 at each cut, with 24  spine, column to column and    M4, M6
                        grants and picks and 20   on to the west end, merged at
                        status per column         each column
Fill and walk bus       124 shared, 5 per         spine, west end to every       M4
                        partition, and the return column
                        credit from its column
Bank credit bundles     12 per partition          spine, each partition to the   M4
                                                  east end
Link credit release     4                         spine, west end to east end    M4
Error events            6 per partition           spine, each partition to the   M4
                                                  register block at the centre
Register port           83                        south pins to the register     M7
                                                  block
Scan                    42 ports, 6 per partition south pins to the chains and   M2 to M7
                                                  the partition pins
Reset                   2 ports, 1 per partition  south pins to the              M2 to M7
                                                  synchronizers, registered
                                                  tree to each partition
======================= ========================= ============================== ========

The request bus of a link carries a one-hot bank select (8 bits), op, set
(8 bits) and the lookup (90 bits). After the select a partition's bus carries
valid, op, link (2 bits), set and lookup. A return bus carries valid, kind,
link, 80 bits of data and the fill-queue pop. Bits [79:72] of the data are
always zero, and the top leaves those 8 pins of each partition unconnected.
The return path carries one 72-bit return word and one 68-bit ATS word for
each link at every cut. The link arbiters at the west end send their grants
and slot picks east to the columns. Each column registers its own share of
every link's words in a station and ORs the registered words into the words
from the column to its east, as the MASHHAD-ATC Specification, section 3.2,
describes.

1.1 Latency Budget
------------------

A hit without contention takes 11 cycles from the east input register to the
``xreq`` output register, which is the bound. The table gives each
stretch of the hit pipeline with the edges of the specification's pipeline
table that bound it.

============================== ======== ====== ================================
Stretch                        Edges    Cycles Place
============================== ======== ====== ================================
East input, ingress and issue  0 to 2   2      top, east end
Link request bus               2 to 3   1      spine, to the bank input register
Bank pipeline                  3 to 6   3      partition
Bank return bus                6 to 7   1      partition pins to the column
Return status                  7 to 8   1      spine, status west into the
                                               grant registers
Return grants                  8 to 9   1      spine, grants east, into the
                                               column station
Return words                   9 to 10  1      spine, column station to the
                                               link queue
West output                    10 to 11 1      top, west end
Total                          0 to 11  11     at the bound
============================== ======== ====== ================================

The return path has one station in each of the four columns. The table lists
them by what they hold and when they load.

========================= ======================= =========== =================
Station                   Contents, per column    Loads at    Clock enable
========================= ======================= =========== =================
Return words              4 x 72 bits, one word   grant       a grant of the
                          per link                            link in the
                                                              column, or a
                                                              word to clear
ATS words                 4 x 68 bits, one word   pick        a sent pick of
                          per link                            the link in the
                                                              column, or a
                                                              word to clear
========================= ======================= =========== =================

Each station is zero when it holds no word, so the words at a cut are the OR
of the stations east of it. The status, grant and word cycles each cross the
spine once. The link output credit loop is 12 cycles, and the pool sizes of
the MASHHAD-ATC Specification, section 4.1, are derived for it. No spare
cycle is left for a station on the request buses, which must meet their
budgets as routed.

2. Routes and Layers
====================

Tracks are counted at vertical cuts through the spine and the rows at each
column centre (col 0 to col 3) and each channel centre (0|1, 1|2, 2|3), and at
horizontal cuts 2 um inside each row. In a routed database every wire segment
that crosses a cut is counted by layer. A bus is found from its seed pins and
followed through combinational cells to the registers and ports at its far
end (section 7).

.. include:: generated/bus_routes.rst

The tables come from atc_top-route-17, the top with the registered return
grants and a fanout limit of 24 in its flow, built on the bank of
atc_bank-route-12, repaired for setup to a margin after its tree and on its
global route, repaired for hold and slew by its ECO, and given faster
threshold flavours on 165 cells of the paths that still missed its margins
after it, whose detailed routes all ended with no violations. The unread ``reg_wdata`` ports, which have no load and
so no wire, are exempt from annotation in its flat timing logs
(atc_flat-ports-1). Each column merges its two banks' share of every link's
return and ATS words, so one return word and one ATS word of each link cross
each cut (MASHHAD-ATC Specification, section 11.1). The earlier
atc_top-route-10, on the old floorplan and RTL, had carried every bank's head
entries to the west end, and its return cones crossed the centre of column 1 with about three
times the wires of the request buses at their worst cut.

3. Repeaters and Feedthroughs
=============================

Repeaters are the buffers on a bus's nets between its launching and capturing
registers. Inverters and other combinational cells in the same cones, such as
the 4:1 selects, the merge of the return path and the link decode ahead of
the credit capture registers, are listed apart. A feedthrough is a net with a
wire over a partition.

.. include:: generated/bus_repeaters.rst

The return path's repeaters and logic include the column modules' own
buffers and selects, since its cones start at the return buffers' registers.

4. Routed Slack
===============

The routed slack of each bus is read from flat timing across both levels on
extracted parasitics, with the partition placed eight times. For a partition
bus it is the worst slack of the paths that cross the partition's pins, taken
at the loads across from each pin, inside the partition for an input and in
the top for an output.

.. include:: generated/bus_slack.rst

The port paths of the partition start and end at registers, so none of these
figures passes through an SRAM's typical-only timing view.

On atc_top-route-16 the fill and walk bus missed setup at the slow corner in
banks 3 and 7 (worst -36.6 ps at bank 3), and the request bus in bank 4
(-8.2 ps), at the ends of the spine away from the fill arbiter and the issue
registers. The top's own sign-off read the worst fill path at -17.9 ps:
flat timing derates the bank's capture clock and its data path inside the
bank, which the bank's timing views carry without a derate. The top's setup
repairs after the tree and on the global route give paths into the
partitions 40 ps of margin for that reason, but the fill bus's buffered
wires came out longer after detailed routing. In atc_top-route-17 the
threshold swaps after the ECO, with the same extra margin on paths into the
partitions, gave 165 cells of those wires and their drivers the SLVT
flavour, and flat timing reads the fill bus at +22.8 ps and the request bus
at +28.3 ps at SS. The return path meets setup and hold at every column.

5. Partition Budgets
====================

The MASHHAD-ATC Specification, section 13.2, derives the budgets of the
partition ports from the longest route of each port group. The partition is
closed alone against them, and flat timing of the two levels checks whether
the top's side holds in every placement.

.. include:: generated/partition_budgets.rst

Flat slack covers both sides of a pin. A confirmed budget therefore shows
that the split works in the assembled block, not how much of its share each
side used.

On atc_top-route-17 flat timing confirms every budget in both modes and at
both corners.

6. Hit Latency under Sustained Load
===================================

The sustained-load run of the testbench (``+test=workload``, seed 1) measures
the latency and the rate with four links offering a lookup every cycle. The
table gives its results on the RTL of commit 06d3fc7, with the return columns,
their stations and the registered return grants, over the 10,000-cycle window
of the MASHHAD-ATC Interface Specification, section 9.2.

======================================= ============== ===========
Figure                                  Limit          Measured
======================================= ============== ===========
Hit latency without contention          at most 11     11 cycles
Worst hit latency under sustained load  none           34 cycles
Sustained hits a cycle, eight banks     at least 3.6   3.674
Page-run hits a cycle                   none           1.821
======================================= ============== ===========

7. Measurement
==============

The tables of sections 2 to 5 are written by ``scripts/bus_plan_tables.py``
into ``doc/generated``, from two sources:

* the report of ``scripts/bus_cut.tcl`` on the routed top;
* the logs of ``scripts/flat_timing.sh`` (``make flat-timing``), one for each
  corner and mode, with the top's and the partition's netlists and extracted
  parasitics from their sign-off runs.

``make bus-plan`` runs the cut report on ``build/atc_top/final.odb`` and then
the script, which must be told the runs that made the databases::

    make flat-timing
    make bus-plan TOP_RUN=atc_top-route-17 BANK_RUN=atc_bank-route-12

The script fails, and writes nothing, when a report or log is missing, when a
section, bus group, placement or column is absent or a line cannot be read,
when a flat timing session did not finish or left a driver with a load without
full parasitics, and when the partition's constraints give no single budget
for a port group. A driver whose net reaches no load (an unread port, an
unused SRAM read bit, a dummy load of the clock tree) has no wire and no
parasitics, and flat timing lists each such driver with its reason. A bus is
found from its seed pins: the partition pins of its prefix (``req_``,
``rsp_``, ``fil_``, ``crd_``, ``evt_``), the top ports (``reg_``, ``scan_``,
``test_mode``, ``rst_n``, ``mgmt_rst_n``), the registers that capture the
credit release, or, for the return path, the registers of the return buffers
and ATS slots. In netlists that predate the return columns those registers
stand beside each partition, and the return path's cones then take in each
buffer's own wiring and every link's select over the eight buffers.

The stations and the latency budget of section 1 are read from the RTL, not
measured.
