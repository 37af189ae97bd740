# ==============================================================================
# swap.mk: settings of the bank's threshold-swap stage (read by mk/flow.mk)
# ==============================================================================

# Threshold swaps after the ECO (flow/common/vt_swap.tcl). On atc_bank-route-13
# the ECO's rounds read -95.3 and -49.6 ps of setup on their extractions,
# because each round's route moves the nets it repaired. The swaps change no
# connection and route every signal net again on its guides. On the routed
# bank of atc_bank-route-12 they took setup from +1.5 to +57.4 ps with a hold
# margin of 2 ps. Flat timing reads hold inside a bank 4 to 6 ps worse than
# the bank alone, so the hold margin here is 6 ps. The bank's flow extraction
# and sign-off agreed on atc_bank-route-12 (+1.5 ps both), so 10 ps of setup
# margin covers the route's own changes.
BANK_VT_SWAP           = 1
BANK_SWAP_SETUP_MARGIN = 10
BANK_SWAP_HOLD_MARGIN  = 6
