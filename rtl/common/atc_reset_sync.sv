// ============================================================================
// atc_reset_sync.sv: asynchronous-assert, synchronous-release reset
// ============================================================================

module atc_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan controls the reset straight from the pin
    assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
