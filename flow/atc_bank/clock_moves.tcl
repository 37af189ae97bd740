# ==============================================================================
# clock_moves.tcl: registers moved onto a leaf of the usual arrival
# ==============================================================================

# Registers whose clock pin moves to a leaf of the tree's usual arrival
# (flow/common/clock_move.tcl, settings in flow/atc_bank/clock.mk), for the
# layout of commit 63b1345 (atc_bank-route-26). Sign-off of its threshold
# swaps read 16 of the 328 port registers more than 50 ps from their mean
# at SS (u_output.crd_release_valid 60.6 ps early). The list holds every
# port register clocked more than 50 ps before the reference register of
# the bank's SDC on the flow's extraction at SS.
set clock_moves {
    {u_output.crd_release_valid$_SDFF_PN0_}
    {u_output.crd_release_link[0]$_SDFF_PN0_}
    {u_slots.crd_ready[3]$_SDFF_PN0_}
    {u_ats.sent_valid[0]$_SDFF_PN0_}
    {u_ats.sent_valid[2]$_SDFF_PN0_}
    {u_output.crd_release_link[1]$_SDFF_PN0_}
    {u_ats.sent_valid[3]$_SDFF_PN0_}
    {u_input.crd_pop$_SDFF_PN0_}
    {u_output.evt_drop_valid$_SDFF_PN0_}
    {u_output.crd_park_valid$_SDFF_PN0_}
    {u_output.evt_corrected$_SDFF_PN0_}
    {u_input.input_valid$_SDFF_PN0_}
    {u_fill_input.input_valid$_SDFF_PN0_}
    {u_output.rsp_kind[1]$_SDFF_PN0_}
    {u_output.rsp_data[22]$_SDFF_PN0_}
    {u_return_credit.returned$_SDFF_PN0_}
    {u_output.rsp_link[0]$_SDFF_PN0_}
    {u_output.rsp_data[67]$_SDFF_PN0_}
    {u_output.rsp_link[1]$_SDFF_PN0_}
    {u_output.rsp_data[45]$_SDFF_PN0_}
    {u_output.rsp_valid$_SDFF_PN0_}
    {u_fill_input.rsp_fill_pop$_SDFF_PN0_}
    {u_init.init_done$_SDFF_PN0_}
    {u_output.rsp_data[69]$_SDFF_PP0_}
    {u_output.rsp_data[71]$_SDFF_PP0_}
    {u_output.rsp_data[19]$_SDFF_PN0_}
    {u_output.rsp_data[70]$_SDFF_PP0_}
    {u_output.rsp_data[26]$_SDFF_PN0_}
    {u_output.rsp_data[25]$_SDFF_PN0_}
    {u_output.rsp_data[27]$_SDFF_PN0_}
    {u_output.rsp_data[23]$_SDFF_PN0_}
    {u_output.rsp_data[28]$_SDFF_PN0_}
    {u_output.rsp_data[29]$_SDFF_PN0_}
    {u_output.rsp_data[36]$_SDFF_PN0_}
    {u_output.rsp_data[30]$_SDFF_PN0_}
    {u_output.rsp_data[32]$_SDFF_PN0_}
    {u_output.rsp_data[40]$_SDFF_PN0_}
    {u_output.rsp_data[24]$_SDFF_PN0_}
    {u_output.rsp_data[35]$_SDFF_PN0_}
    {u_output.rsp_data[39]$_SDFF_PN0_}
    {u_output.rsp_data[41]$_SDFF_PN0_}
    {u_output.rsp_data[44]$_SDFF_PN0_}
    {u_output.rsp_data[46]$_SDFF_PN0_}
    {u_output.rsp_data[52]$_SDFF_PN0_}
}
