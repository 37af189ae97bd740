# ==============================================================================
# trim.mk: settings of the top's last repairs (read by mk/flow.mk)
# ==============================================================================

# The last repairs (flow/common/trim.tcl, through flow/atc_top/trim.tcl) on
# the threshold swaps and their extraction. The swaps route every signal
# net again and end without timing the new wires, and no stage after them
# repairs hold. Sign-off of the top of commit a9dbf10, built so from a clean
# checkout, read hold -16.8 ps at FF on 95 endpoints and -3.9 ps at TT on
# 18, the worst in a return buffer of column 0. The stage repairs hold
# on the swaps' own extraction, routes every signal net again as the ECO
# does, and repeats on that route's extraction, as the bank's last repairs
# do. The clock slew and data slew bounds are the bank's. The top names no
# pins for hold moves.
TOP_TRIM             = 1
TOP_TRIM_CLOCK_SLEW  = 60
TOP_TRIM_SLEW_LIMIT  = 300
