// ============================================================================
// atc_bank_ecc_correct.sv: SEC-DED correction from a syndrome
// ============================================================================

module atc_bank_ecc_correct
    import atc_pkg::*;
(
    input  logic [XL_DATA_W-1:0]  data,
    input  logic [XL_CHECK_W-1:0] syndrome,
    output logic [XL_DATA_W-1:0]  corrected,
    output logic                  single_error
);

    logic                 odd;
    logic [5:0]           position;
    logic                 beyond_code;
    logic [XL_DATA_W-1:0] flip;

    assign odd         = syndrome[6];
    assign position    = syndrome[5:0];
    assign beyond_code = position > 6'd53;

    // Flip the data bit the syndrome names
    for (genvar index = 0; index < XL_DATA_W; index++) begin : g_flip
        localparam logic [5:0] POSITION = ecc_position(index);
        assign flip[index] = odd && (position == POSITION);
    end

    assign corrected = data ^ flip;

    // An odd syndrome outside the code word is a multiple-bit error
    assign single_error = odd && !beyond_code;

endmodule
