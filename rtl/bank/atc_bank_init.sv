// ============================================================================
// atc_bank_init.sv: tag clear after reset
// ============================================================================

module atc_bank_init (
    input  logic       clk,
    input  logic       rst_n,
    output logic       init_write,
    output logic [7:0] init_set,
    output logic       init_done
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_set  <= '0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_set <= init_set + 8'd1;
            if (init_set == 8'hff) begin
                init_done <= 1'b1;
            end
        end
    end

    assign init_write = rst_n && !init_done;

endmodule
