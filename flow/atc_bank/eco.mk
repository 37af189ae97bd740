# ==============================================================================
# eco.mk: settings of the bank's ECO stage (read by mk/flow.mk)
# ==============================================================================

# Only the ECO stage's digest reads this file, so these settings change
# without rerunning the stages before it.

# The tree stays as built. On the repaired RTL (atc_bank-route-13) the
# ECO's first round upsized two clock buffers, and the new route of one of
# their nets clocked 134 registers of u_compare 110.7 ps later: setup went
# from -44.0 to -152.3 ps and hold from +3.7 to -75.5 ps on the round's
# extraction. Sign-off's clock slew check holds the tree's slew.
BANK_ECO_CLOCK_UPSIZE = 0

# One round. On atc_bank-route-13 the fourth round's setup repair stopped on
# signal 11 inside repair_timing (after rounds at -95.3, -49.6 and -28.9 ps),
# and with the clock buffers upsized the third round had stopped on signal
# 11 in the router's pin access. On atc_bank-route-18 the second round's
# setup repair stopped on RSZ-0074 at its first buffering ("found route to 1
# pins, expected 3": the global routes of the nets that round 1 routed again
# are not the ones their wires follow), and with buffering left out
# (-skip_buffering) on signal 11 in its buffer removal. Setup after the
# first round is left to the threshold swaps (flow/atc_bank/swap.mk), which
# change no connection.
BANK_ECO_ROUNDS = 1
