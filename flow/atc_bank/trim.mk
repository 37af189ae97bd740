# ==============================================================================
# trim.mk: settings of the bank's last repairs (read by mk/flow.mk)
# ==============================================================================

# The last repairs (flow/common/trim.tcl) on the clock-pin stage's threshold
# swaps and their extraction, with the pins of flow/atc_bank/trim.tcl.
# Sign-off of those swaps on atc_bank-route-27 read 67.7 ps of clock slew
# at TT on a leaf of 32 registers (74.3 ps at SS), against 60 ps at TT; a
# leaf whose clock pins exceed 60 ps at SS is split (the strongest buffer in
# its place read 67.9 ps at TT). Data pins
# over 300 ps at SS, against the Liberty limit of 320 ps, get a repeater
# (the flow's extraction read the two pins that sign-off found, 341.3 ps and
# 329.1 ps, to the tenth of a ps).
BANK_TRIM             = 1
BANK_TRIM_CLOCK_SLEW  = 60
BANK_TRIM_SLEW_LIMIT  = 300
