# Registers whose clock pin moves to a leaf of the tree's usual arrival
# (flow/common/clock_move.tcl, settings in flow/atc_bank/clock.mk). Sign-off
# of atc_bank-route-18 read this register's clock 69.5 ps after the mean of
# the port registers at SS (50 ps allowed): its leaf, clknet_leaf_220, is
# one of the late branch east of the SRAMs.
set clock_moves {
    {u_slots.slot_way[81]$_SDFFE_PN0P_}
}
