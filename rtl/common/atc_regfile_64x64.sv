// ============================================================================
// atc_regfile_64x64.sv: two-port 64x64 register file wrapper
// ============================================================================

module atc_regfile_64x64 (
    input  logic        clk,
    input  logic        write,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

    // Both ports run on the core clock
    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
