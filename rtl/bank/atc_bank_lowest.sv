// ============================================================================
// atc_bank_lowest.sv: lowest set bit as a one-hot vector
// ============================================================================

module atc_bank_lowest #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] request,
    output logic [WIDTH-1:0] lowest
);

    localparam int LEVELS = $clog2(WIDTH);

    // Prefix OR in log2(WIDTH) levels
    logic [LEVELS:0][WIDTH-1:0] prefix;

    assign prefix[0] = request;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar index = 0; index < WIDTH; index++) begin : g_bit
            if (index >= (1 << level)) begin : g_merge
                assign prefix[level+1][index] = prefix[level][index] || prefix[level][index - (1 << level)];
            end else begin : g_pass
                assign prefix[level+1][index] = prefix[level][index];
            end
        end
    end

    // A bit is the lowest when nothing below it is set
    assign lowest[0] = request[0];

    for (genvar index = 1; index < WIDTH; index++) begin : g_lowest
        assign lowest[index] = request[index] && !prefix[LEVELS][index-1];
    end

endmodule
