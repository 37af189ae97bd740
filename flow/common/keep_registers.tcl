# ==============================================================================
# keep_registers.tcl: reset copies kept apart in flat synthesis
# ==============================================================================

# The reset synchronizers at each end of the spine and the registered reset
# of each partition are equal copies, which flat synthesis would merge into
# one register far from most of its loads. Their cells are kept.
setattr -set keep 1 atc_reset_sync*/c:* atc_reset_tree*/c:*
select -list atc_reset_sync*/c:* atc_reset_tree*/c:*

# Each column's share of the return and ATS selects is a module of its own,
# so that mapping keeps the chain from column to column: flattened, the
# mapper paired the columns' words in any order, and up to three words of
# each link crossed a cut instead of one.
setattr -mod -set keep_hierarchy 1 atc_return_column*
