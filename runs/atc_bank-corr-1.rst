atc_bank-corr-1: flow and sign-off timing on the routed bank
=============================================================

The ECO stage of atc_bank-route-8 ended at +0.6 ps of setup on the flow's
extraction, and sign-off read -50.0 ps at SS on the same database. The
routed database of atc_bank-route-8 was timed again in openroad (4 threads)
in three ways: with the parasitics that the ECO had read, with the flow's
extraction of the ECO's result (``6_final.spef`` of the variant ``eco``, read
with ``read_spef -corner`` for the slow and fast corners), and with sign-off's
own SS and FF parasitics of that run under the functional SDC.

1. Extraction and settings
--------------------------

The flow and sign-off extract alike. Both run OpenRCX with the kit's
``rcx_patterns.rules`` on the same database, with the same via resistances
(17.2 ohm on V1 to V3, 11.8 on V4 and V5), and sign-off's ``SS.spef`` differs
from the flow's ``6_final.spef`` in its date line alone. The other settings
compare as follows.

===================== ================================ ================================
Setting               Flow (ECO, final report)         Sign-off
===================== ================================ ================================
Parasitics            OpenRCX, one file for all        the same file, byte for byte
                      corners                          apart from the date
SDC                   flow SDC as written after the    functional SDC (scan enable and
                      tree (6_final.sdc)               test mode held at 0)
Derates               0.95/1.05 cells and nets,        the same, read from the SDC
                      0.90/1.10 on the SRAMs
Uncertainty           30 ps setup, 8 ps hold           the same
Analysis              on-chip variation, slow and      on-chip variation, one corner
                      fast corners in one session      a session
Liberty               kit's SS and FF views, LVT,      the same, with the when
                      RVT and SLVT                     conditions taken off the clock
                                                       gate's arcs
SRAM views            typical view at every corner     the same
===================== ================================ ================================

2. Worst paths
--------------

With the ECO's result and its final extraction, the flow's own session gives
sign-off's figures to the picosecond. With the parasitics that the ECO itself
had used (the extraction from before the ECO), the same paths read 50 to
70 ps better. The table lists the five worst setup endpoints at SS and the
hold miss at FF (slack in ps).

=========================================== ========= =========== =========== ==========
Endpoint                                    ECO view  Flow final  Sign-off    Sign-off
                                                      extraction  parasitics  report
=========================================== ========= =========== =========== ==========
u_slots.release_pending[53] (setup)         +19.8     -50.0       -50.0       -50.0
u_slots.release_pending[57] (setup)         +1.6      -47.8       -47.8       -47.8
u_slots.release_pending[30] (setup)         +7.2      -46.3       -46.3       -46.3
u_slots.release_pending[58] (setup)         +8.0      -45.5       -45.5       -45.5
u_slots.release_pending[61] (setup)         +8.1      -45.4       -45.4       -45.4
u_fill_input.input_valid SI (hold, FF)      +7.2      -3.9        -3.9        -3.9
Worst setup, whole bank                     -8.3      -50.0       -50.0       -50.0
Setup TNS, ns                               -0.10     -2.367      -2.385      -2.367
=========================================== ========= =========== =========== ==========

The functional SDC in a two-corner session adds one endpoint and 18 ps of
TNS to the flow SDC's figures, and the worst slack stays the same. The
slew and capacitance misses of the final extraction (47 pins at SS, 12 at FF,
``_34197_/Y`` at 25.1 fF) are sign-off's as well.

3. Nets of the worst path
-------------------------

The worst path runs from ``u_compare.s2_tag[112]`` to
``u_slots.release_pending[53]``. The table compares each net that the ECO
changed or that leads to a changed pin, at SS (wire capacitance in fF, total
segment resistance in ohm, stage delay of wire and driven cell in ps).

============== ========================= ========== ========== ========= ========= ========= =========
Net            Driver, load changed      Wire cap,  Wire cap,  R, before R, after   Delay,    Delay,
                                         ECO view   final                          ECO view  final
============== ========================= ========== ========== ========= ========= ========= =========
net2896        place2901                 21.01      21.05      4,560     4,809     96.2      98.0
net5184        wire5189, pins swapped    9.03       8.75       1,607     1,660     103.0     114.2
               at _25666_
_09080_        _25666_                   27.07      26.71      3,587     3,557     87.0      85.6
net5154        wire5159, pins swapped    10.10      10.00      2,124     2,206     66.5      81.7
               at _25669_
_09083_        _25669_, clone added      16.42      17.12      2,219     3,738     79.8      110.0
net5562        clone5567 (new)           0.00       6.53       none      1,938     35.4      42.4
============== ========================= ========== ========== ========= ========= ========= =========

The wires themselves hardly changed. What the ECO did not see is the wire
to each pin that it had moved: the resizer swapped the inputs of ``_25666_``
and ``_25669_`` and put a clone on ``_09083_``, and each such pin lay off the
extracted network of its net, so the timer gave it no wire delay (10.1, 14.2
and 15.8 ps). The clone's own net had no parasitics at all (EST-0027), which
hid 14.4 ps more and sharpened the next slew. Over the path the arrival
differs by 69.9 ps (1,271.2 ps against 1,341.2 ps).

4. Measured gap
---------------

The gap is therefore not between the two extractions, which agree exactly,
but between the ECO's view of its own changes and their extraction after
routing: 50.6 ps on the worst slack (+0.6 against -50.0 ps) and 11.1 ps on
the hold miss (+7.2 against -3.9 ps). The ECO round on sign-off's
parasitics in atc_bank-eco-1 was short by 31 ps for the same reason, since
those parasitics are the flow's.

5. Worst path class
-------------------

The class from ``u_compare.s2_tag`` and ``u_walk.walk_page`` to
``u_slots.release_pending`` is the invalidation walk's way clear
(``walk_clear`` in the resolve stage) selected by each slot's way and
registered as that slot's release. Of the 971 ps from clock to data on the
worst path, 474 ps are ten logic cells, 104 ps clock to output, 223 ps five
buffers and 170 ps wire. Its cause is placement rather than logic depth.
The tag registers sit beside the tag SRAMs at x = 20 to 36 um, the 64
release registers at x = 79 to 146 um, and the path crosses the second tag
SRAM and the translation SRAMs between them three times (x = 29, 76, 42,
29, 57, 83 um), because the way-match logic is pulled towards the tags and
the 4:1 select of each slot towards the slots. Two of the ten logic cells
drive such wires (``_25666_``, an OAI21x1, takes 104 ps on 27 fF, and
``_25669_`` 68 ps on 22 fF).

A change to the RTL is therefore not needed for this class. Should the
integrator still want the wire out of this cycle, the four ``walk_clear``
bits can be registered in the resolve stage, with the slot's owner and
filled terms beside them, and the way select done after the register in the
slots. That costs 68 registers, and it gives today's result only if a slot's
way cannot change between the two cycles, which would need a proof or a
testbench assertion.

6. ECO change and trial
-----------------------

The ECO stage (``flow/common/eco.tcl``) now extracts its routed result with
the flow's rules after each round and repairs again while that misses, up to
three rounds, with the settings of the bank in its configuration: setup
margin 20 ps, hold margin 8 ps (6 ps for flat timing and 2 for the last
round), slew and capacitance repaired 10% inside the limits. Nets are
estimated from placement before the extraction is read, so that a net the
resizer changes is timed by its estimate instead of without wires, and the
resizer's EST-0104 (the state that stopped this in atc_bank-eco-1) is
avoided by reading the parasitics again after the filler removal, the
router's start and the clock buffers' new masters. The trial ran as
``make -f mk/flow.mk eco LEVEL=bank FLOW_CORES=4`` on the copied
atc_bank-route-8 database, and ``signoff run signoff/atc_bank.toml --only
slack,electrical`` judged it.

Each round's figures, on the ECO's own extraction (slew and capacitance
misses counted at the slow and fast corners together)::

    ECO routed: setup -103.7 ps, hold 4.3 ps, 96 slew and 1 capacitance misses
    ECO round 1, extracted: setup -42.3 ps, hold 5.9 ps, 31 slew and 1 capacitance misses
    ECO round 2, extracted: setup -23.5 ps, hold 8.0 ps, 38 slew and 1 capacitance misses
    ECO round 3, extracted: setup -36.2 ps, hold 7.9 ps, 38 slew and 1 capacitance misses

The resizer ended round 1 at +20.2 ps and round 2 at +22.7 ps, each time at
its 20 ps margin, so the placement estimates did not close the gap: a
resized cell's nets are estimated again from placement, which is
optimistic on routed nets (+28.5 ps for the whole routed bank against
-103.7 ps extracted). Round 3 resized 7 cells, added 2 and rerouted 26
nets, and lost 12.7 ps on the reroute. The slew repair counted the misses but inserted
only 2 to 4 buffers a round, since its own estimate of each net is short
of the routed wire.

A variant that repaired setup by sizing alone, on the extraction without
estimates (so that a resized cell keeps its nets' extracted parasitics),
reached +10.4 ps in the resizer and -47.2 ps after its reroute, with hold
at +2.1 ps and 60 slew misses, and was stopped after its first round. The
loss after the reroute is then most of the gap: the 115 resized cells were
legalized and their 363 nets routed again.

Sign-off's slack and electrical checks read the trial's result as the ECO's
last extraction had::

    fail setup/func/SS: -0.036233 ns (at least 0), u_compare.s2_owner_match[2]$_SDFF_PN0_/QN to u_output.s3_write_tag[0]$_SDFF_PN0_/D; 125 of 9084 endpoints miss, by 2.171 ns in all
    fail slew/func/SS: 38 pins over; worst _27555_/A1 0.377 ns (at most 0.32), _27512_/A1 0.3762 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst _34197_/Y 24.62 fF (at most 23.04)

The table compares the trial's result with atc_bank-route-8 (setup TNS
-2.17 ns against -2.37 ns; 16 slew pins over at TT and at FF against 10
and 12).

======================== ================== ==================
Figure                   atc_bank-route-8   Trial (3 rounds)
======================== ================== ==================
Setup, SS                -50.0 ps (111)     -36.2 ps (125)
Hold, FF                 -3.9 ps (1)        +7.9 ps
Slew pins over, SS       47 (0.355 ns)      38 (0.377 ns)
Capacitance pins over    1 (25.1 fF)        1 (24.6 fF)
======================== ================== ==================

Hold is met with its margin, and the worst setup is 13.8 ps better, but
neither setup nor slew nor capacitance is closed, and the worst slew grew.
The next step is to keep the best round's database (round 2, -23.5 ps), to
take the ECO's moves off nets whose routing the reroute lengthens (pin swaps
and clones on long nets), and to mend the remaining slew misses by sizing
their drivers on the extraction.

7. Not run
----------

Only sign-off's slack and electrical checks ran on the trial's result
(``--out build/signoff/eco_try``, 4 cores). DRC, LVS, the clock, power,
antenna and crossing checks were not run on it, nor a whole ``make
signoff``, nor flat timing. The trial ran at 4 threads, while the
flow's detailed route runs at 8, so its wires can differ from a rebuild.
