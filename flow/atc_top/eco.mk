# ==============================================================================
# eco.mk: settings of the top's ECO and swap stages (included by config.mk)
# ==============================================================================

# Only the digests of the ECO stage and the swap stage after it read this
# file (mk/flow.mk), so these settings change without rerunning the stages
# before them.

# Rounds on the routed top (flow/atc_top/eco.tcl), each timed on the flow's
# own extraction. The first routes every signal net again. On a copy of
# atc_top-route-13 such a round took setup from -63.9 to -28.0 ps on that
# extraction and routed clean (atc_top-eco-2). A second round on its result,
# routed incrementally, stopped twice on DRT-1231 at scan-enable pins that it
# had not touched, then ended its route with 940 violations, unchanged over
# its last 60 iterations, at -20.8 ps (atc_top-eco-3). The stage therefore
# makes one round.
# The resizer's setup repair stopped twice on GRT-0703 (no route segment at
# a pin position) in the incremental global route: at a 25 ps margin in
# atc_top-route-14 and at 10 ps in atc_top-route-15, after 150 iterations
# (64 cells resized, 49 buffers added). The round therefore repairs slew,
# capacitance and hold only, and setup is taken after it by the threshold
# swaps (TOP_VT_SWAP in mk/flow.mk; atc_top-route-17).
export ATC_ECO_SETUP    = 0
export ECO_ROUNDS       = 1

# The setup margin stays at 10 ps, with which the round ran through on a
# copy of atc_top-route-13 (atc_top-eco-2). With 25 ps, to cover the gap of
# 16.8 ps between the flow's extraction (-63.9 ps) and sign-off (-80.7 ps)
# on that database, the resizer stopped after 15 minutes with GRT-0703 (no
# route segment at a pin position) while it was buffering for setup
# (atc_top-route-14). That gap is covered after the route instead, by the
# threshold swaps of flow/common/vt_swap.tcl, which work to their own
# margin on the extraction of the routed result, and give swapped cells on
# paths with less than SWAP_HOLD_MARGIN of hold their old masters back.
# Hold, slew and capacitance keep the bank's margins.
export ECO_SETUP_MARGIN  = 10
export SWAP_SETUP_MARGIN = 25
export SWAP_HOLD_MARGIN  = 2
# Paths into the partitions get 20 ps more in the swaps' repair (45 ps in
# all), for the 18.7 ps by which flat timing read the fill wire into bank 3
# below the top's sign-off on atc_top-route-16 (the bank's views carry none
# of its derates), as the repairs after the tree and on the global route do.
export SWAP_BANK_MARGIN  = 20
export ECO_HOLD_MARGIN   = 8
export ECO_SLEW_MARGIN   = 10
export ECO_CAP_MARGIN    = 10
