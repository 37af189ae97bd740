atc_bank-eco-1: ECO rounds on the routed bank
==============================================

The routed bank of atc_bank-route-5 (setup -48.4 ps at SS on 147 endpoints,
47 pins over the slew limit at SS) was given further ECO rounds in scratch
folders, 8 threads, each judged by `signoff run --only
parasitics,slack,electrical,clocks,corners` on its result.

Round on the sign-off extraction. The ECO read sign-off's SS and FF
parasitics of that database and gained the useful-skew step (6 leaf buffers
delayed, 11 buffers). Its own figures at the start equalled sign-off's
(-48.42 ps, hold +6.76 ps). Sign-off then read::

    fail setup/func/SS: -0.031122 ns (at least 0), u_compare.s2_owner_match[3]$_SDFF_PN0_/QN to u_slots.slot_ready_error[33]$_SDFFE_PP0P_/D; 70 of 9084 endpoints miss, by 0.8146 ns in all
    fail hold/func/FF: -0.001473 ns (at least 0), u_slots.slot_waits[60]$_SDFFE_PN0P_/QN to u_slots.slot_ready_error[60]$_SDFFE_PP0P_/D; 2 of 9084 endpoints miss, by 0.002023 ns in all
    fail slew/func/SS: 27 pins over; worst u_compare.s2_tag[239]$_DFF_P_/SI 0.343 ns (at most 0.32), _30257_/A 0.3329 ns (at most 0.32)

The resizer had reported setup met (+0.76 ps): each net that it changed was
read without wires (EST-0027), and the slew repair did not see the long scan
and fanout nets at all. Reading the placement estimate first stopped
repair_design with EST-0104.

Round on global routing. Global routing of the same database read -17.2 ps
and 6 slew misses, against sign-off's -48.4 ps and 47. The ECO now estimates
from a global route made by the incremental router (which keeps the detailed
wires; a plain global_route dropped them all), repairs slew 15% and
capacitance 10% inside the limits and setup to 35 ps, and delayed 9 leaf
buffers. Its detailed route stopped twice on DRT-1231 (no access point on
u_slots.slot_set[6]/SI, a net it had not touched); with that pin's wires
taken off it ran again, and stood at 391 violations from the 3rd to the 64th
iteration. It was not taken further.

Round on the flow's extraction with useful skew. Run as the bank's ECO stage
from the routed database (the flow's own parasitics, slew repaired 10%
inside the limit, 50 leaf buffers delayed with 72 buffers), it routed clean,
and a whole sign-off run (with --record) read worse figures than before::

    fail setup/func/SS: -0.097642 ns (at least 0), u_compare.s2_slot[2]$_SDFF_PN0_/QN to u_slots.slot_set[383]$_SDFFE_PN0P_/D; 376 of 9084 endpoints miss, by 15.5 ns in all
    fail hold/func/FF: -0.018713 ns (at least 0), u_slots.slot_waits[60]$_SDFFE_PN0P_/QN to u_slots.slot_ready_error[60]$_SDFFE_PP0P_/D; 10 of 9084 endpoints miss, by 0.04313 ns in all
    fail slew/func/SS: 29 pins over; worst load_slew5487/A 0.4958 ns (at most 0.32), u_slots.release_pending[48]$_SDFF_PN0_/SI 0.4956 ns (at most 0.32)
    SIGNOFF OPEN atc_bank (not signed off): 25 passed; open: slack, electrical

The skew step judged each leaf by slacks that the flow's extraction gave
before any repair; the delays it chose cost more than they gained. The ECO
stage went back to the form that gave atc_bank-route-5, with only the
rerouting after DRT-1231 kept; the sign-off-driven round, the best of the
three (-31.1 ps), is the next step for the bank.
