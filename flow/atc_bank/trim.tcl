# ==============================================================================
# trim.tcl: pins named for the bank's last repairs
# ==============================================================================

# Pins that move ahead of the hold cell in front of their input buffer
# (flow/common/trim.tcl), for the layout of commit 94804f1
# (atc_bank-route-27). Sign-off of its clock-pin stage's threshold swaps read
# setup -14.9 ps at SS from fil_valid to the fill input's clock gate: the
# port's hold cell (HB4xp67, 106.8 ps) stood ahead of the input buffer that
# drives the gate's enable and one AND gate. The clock gate is clocked from
# near the root, 180 ps before the reference register, so its enable needs
# no hold delay; the AND gate keeps the hold cell.
set hold_moves {
    u_fill_input.u_input_gate.u_icg/ENA
}
