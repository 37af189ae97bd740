// ============================================================================
// atc_bank_victim.sv: victim way for a new pending entry
// ============================================================================

module atc_bank_victim
    import atc_pkg::*;
(
    input  logic [NUM_WAYS-1:0] parity_error,
    input  logic [NUM_WAYS-1:0] state_valid,
    input  logic [NUM_WAYS-1:0] owned,
    input  logic [1:0]          pointer,
    output logic [NUM_WAYS-1:0] victim,
    output logic                from_pointer
);

    logic [NUM_WAYS-1:0] free_error;
    logic [NUM_WAYS-1:0] free_invalid;
    logic [NUM_WAYS-1:0] free_valid;
    logic [NUM_WAYS-1:0] rotating;

    assign free_error   = parity_error & ~owned;
    assign free_invalid = ~state_valid & ~parity_error & ~owned;
    assign free_valid   = state_valid & ~parity_error & ~owned;

    // Valid ways in round-robin order from the pointer
    always_comb begin
        logic found;
        found    = 1'b0;
        rotating = '0;
        for (int offset = 0; offset < NUM_WAYS; offset++) begin
            if (!found && free_valid[2'(pointer + 2'(offset))]) begin
                found                                = 1'b1;
                rotating[2'(pointer + 2'(offset))] = 1'b1;
            end
        end
    end

    // Parity error first, then an invalid way, then a valid one
    always_comb begin
        if (|free_error) begin
            victim       = free_error & (~free_error + 1'b1);
            from_pointer = 1'b0;
        end else if (|free_invalid) begin
            victim       = free_invalid & (~free_invalid + 1'b1);
            from_pointer = 1'b0;
        end else begin
            victim       = rotating;
            from_pointer = 1'b1;
        end
    end

endmodule
