# ==============================================================================
# clock.mk: settings of the bank's clock-pin stage (read by mk/flow.mk)
# ==============================================================================

# Registers named in flow/atc_bank/clock_moves.tcl move to a leaf of the
# tree's usual arrival after the threshold swaps (flow/common/clock_move.tcl).
# On atc_bank-route-18 the leaves of one branch east of the SRAMs clocked
# their registers about 60 ps after the other leaves near them; the one
# port register among their sinks stood 69.5 ps after the mean of the port
# registers at SS, over the port budgets' 50 ps. The nearest leaf within
# 20 ps of the tree's median lay 24.5 um away.
# The list names registers of one layout, that of commit 63b1345 since
# atc_bank-route-26 (the list of e8ee785 named slot_way[81]). The stage also
# puts repeaters on the nets that miss the slew limit on the extraction.
BANK_CLOCK_MOVE        = 1
BANK_CLOCK_MOVE_RADIUS = 40
BANK_CLOCK_MOVE_WINDOW = 5
