// ============================================================================
// atc_bank_ecc_syndrome.sv: SEC-DED syndrome of a stored translation
// ============================================================================

module atc_bank_ecc_syndrome
    import atc_pkg::*;
(
    input  logic [XL_CODE_W-1:0]  code,
    output logic [XL_CHECK_W-1:0] syndrome
);

    logic [XL_DATA_W-1:0] data;
    logic [5:0]           stored_check;

    assign data         = code[XL_DATA_W-1:0];
    assign stored_check = code[XL_CHECK_LSB +: 6];

    // Hamming syndrome
    for (genvar check_index = 0; check_index < 6; check_index++) begin : g_syndrome
        localparam logic [XL_DATA_W-1:0] MASK = ecc_check_mask(check_index);
        assign syndrome[check_index] = (^(data & MASK)) ^ stored_check[check_index];
    end

    // Odd number of flipped bits
    assign syndrome[6] = ^code;

endmodule
