# ==============================================================================
# keep_registers.tcl: reset copies kept apart in flat synthesis
# ==============================================================================

# The reset synchronizers at each end of the spine and the registered reset
# of each partition are equal copies, which flat synthesis would merge into
# one register far from most of its loads. Their cells are kept.
setattr -set keep 1 atc_reset_sync*/c:* atc_reset_tree*/c:*
select -list atc_reset_sync*/c:* atc_reset_tree*/c:*
