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

# Three rounds, in place of the five of config.mk. On atc_bank-route-13 the
# fourth round's setup repair stopped on signal 11 inside repair_timing
# (after rounds at -95.3, -49.6 and -28.9 ps), and with the clock buffers
# upsized the third round had stopped on signal 11 in the router's pin
# access. Setup after the third round is left to the threshold swaps
# (flow/atc_bank/swap.mk).
BANK_ECO_ROUNDS = 3
