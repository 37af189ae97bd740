// ============================================================================
// atc_reg_mgmt.sv: register port handshake on the management clock
// ============================================================================

module atc_reg_mgmt (
    input  logic        mgmt_clk,
    input  logic        handshake_rst_n,
    input  logic        async_rst_n,

    // Register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Crossing to the core clock
    output logic        request_toggle,
    output logic        hold_write,
    output logic [15:0] hold_addr,
    output logic [31:0] hold_wdata,
    input  logic        ack_toggle,
    input  logic [31:0] core_rdata
);

    logic ack_seen;
    logic busy;
    logic armed;
    logic ack_q;
    logic start;

    atc_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (mgmt_clk),
        .rst_n    (handshake_rst_n),
        .async_in (ack_toggle),
        .sync_out (ack_seen)
    );

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------
    // A new access is taken only after reg_req has been seen low. Armed
    // comes out of reset set, so a request held through a reset is taken
    // once when the reset ends.
    assign start = ~busy & armed & reg_req;

    always_ff @(posedge mgmt_clk) begin
        if (!handshake_rst_n) begin
            request_toggle <= 1'b0;
            busy           <= 1'b0;
            armed          <= 1'b1;
            ack_q          <= 1'b0;
        end else begin
            ack_q <= 1'b0;
            if (start) begin
                request_toggle <= ~request_toggle;
                busy           <= 1'b1;
                armed          <= 1'b0;
            end else if (busy) begin
                if (ack_seen == request_toggle) begin
                    busy  <= 1'b0;
                    ack_q <= 1'b1;
                end
            end else if (!reg_req) begin
                armed <= 1'b1;
            end
        end
    end

    always_ff @(posedge mgmt_clk) begin
        if (start) begin
            hold_write <= reg_write;
            hold_addr  <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge
    // ------------------------------------------------------------------------
    // Read data has been stable in the core for two synchronizer stages
    always_ff @(posedge mgmt_clk) begin
        if (!handshake_rst_n) begin
            reg_rdata <= '0;
        end else if (busy && (ack_seen == request_toggle)) begin
            reg_rdata <= core_rdata;
        end
    end

    assign reg_ack = ack_q & async_rst_n;

endmodule
