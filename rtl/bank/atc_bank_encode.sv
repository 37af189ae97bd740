// ============================================================================
// atc_bank_encode.sv: index of a one-hot vector
// ============================================================================

module atc_bank_encode #(
    parameter int WIDTH   = 16,
    parameter int INDEX_W = 4
) (
    input  logic [WIDTH-1:0]   onehot,
    output logic [INDEX_W-1:0] index
);

    for (genvar bit_index = 0; bit_index < INDEX_W; bit_index++) begin : g_bit
        logic [WIDTH-1:0] members;

        for (genvar position = 0; position < WIDTH; position++) begin : g_member
            assign members[position] = onehot[position] && (((position >> bit_index) & 1) == 1);
        end

        assign index[bit_index] = |members;
    end

endmodule
