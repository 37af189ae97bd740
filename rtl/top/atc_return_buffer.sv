// ============================================================================
// atc_return_buffer.sv: west return buffer of one bank
// ============================================================================

module atc_return_buffer
    import atc_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,

    // Bank return bus
    input  logic                rsp_valid,
    input  logic [1:0]          rsp_kind,
    input  logic [1:0]          rsp_link,
    input  logic [71:0]         rsp_data,
    output logic                ret_credit,

    // ATS request slot write
    output logic                ats_valid,
    output logic [1:0]          ats_link,
    output logic [68:1]         ats_data,

    // Buffer head
    output logic                head_valid,
    output logic                head_marker,
    output logic [1:0]          head_link,
    output logic [71:0]         head_data,
    input  logic                head_grant
);

    localparam int ENTRY_W = 1 + 2 + 72;

    logic               in_valid;
    logic [1:0]         in_kind;
    logic [1:0]         in_link;
    logic [71:0]        in_data;
    logic               in_buffered;
    logic [ENTRY_W-1:0] in_entry;

    logic [ENTRY_W-1:0] fifo_head;
    logic               fifo_empty;
    logic [ENTRY_W-1:0] head_entry;
    logic               head_present;
    logic               take;
    logic               bypass;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    // The input register loads every cycle, because ATS requests need no
    // return credit and can arrive while the buffer is full.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_kind <= rsp_kind;
        in_link <= rsp_link;
        in_data <= rsp_data;
    end

    // ATS requests go straight to their slot
    assign ats_valid = in_valid & (in_kind == RSP_ATSREQ);
    assign ats_link  = in_link;
    assign ats_data  = in_data[68:1];

    // ------------------------------------------------------------------------
    // Buffer
    // ------------------------------------------------------------------------
    // Translated requests and walk-done markers are buffered in arrival
    // order. The input register is the head while the buffer is empty.
    assign in_buffered = in_valid & ((in_kind == RSP_XREQ) | (in_kind == RSP_DONE));
    assign in_entry    = {in_kind == RSP_DONE, in_link, in_data};

    assign head_entry   = fifo_empty ? in_entry : fifo_head;
    assign head_present = ~fifo_empty | in_buffered;
    assign head_marker  = head_present & head_entry[ENTRY_W-1];
    assign head_valid   = head_present & ~head_entry[ENTRY_W-1];
    assign head_link    = head_entry[72 +: 2];
    assign head_data    = head_entry[71:0];

    // Markers are always taken by their link's invalidation engine
    assign take   = head_marker | (head_valid & head_grant);
    assign bypass = fifo_empty & take;

    atc_fifo #(
        .WIDTH (ENTRY_W),
        .DEPTH (RETURN_DEPTH)
    ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (in_buffered),
        .push        (in_buffered & ~bypass),
        .write_data  (in_entry),
        .pop         (take & ~fifo_empty),
        .head        (fifo_head),
        .empty       (fifo_empty),
        /* verilator lint_off PINCONNECTEMPTY */
        .full        ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // ------------------------------------------------------------------------
    // Credit to the bank
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ret_credit <= 1'b0;
        end else begin
            ret_credit <= take;
        end
    end

endmodule
