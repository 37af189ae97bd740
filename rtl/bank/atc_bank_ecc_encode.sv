// ============================================================================
// atc_bank_ecc_encode.sv: SEC-DED check bits for a translation
// ============================================================================

module atc_bank_ecc_encode
    import atc_pkg::*;
(
    input  logic [XL_DATA_W-1:0]  data,
    output logic [XL_CHECK_W-1:0] check
);

    // Hamming check bits
    for (genvar check_index = 0; check_index < 6; check_index++) begin : g_check
        localparam logic [XL_DATA_W-1:0] MASK = ecc_check_mask(check_index);
        assign check[check_index] = ^(data & MASK);
    end

    // Overall parity over data and check bits
    assign check[6] = (^data) ^ (^check[5:0]);

endmodule
