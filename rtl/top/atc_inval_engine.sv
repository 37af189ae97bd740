// ============================================================================
// atc_inval_engine.sv: invalidation engine and drain queue of one link
// ============================================================================

module atc_inval_engine
    import atc_pkg::*;
#(
    parameter int NUM_BANKS = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,

    // Walk start from the fill arbiter
    input  logic                 walk_start,
    input  logic [7:0]           start_function,
    input  logic [4:0]           start_itag,
    output logic                 walk_busy,
    output logic                 drain_full,

    // Walk-done markers at the return buffer heads
    input  logic [NUM_BANKS-1:0] marker,

    // Link queue counts
    input  logic [5:0]           enqueue_count,
    input  logic [5:0]           sent_count,

    // Invalidation completion
    output logic                 inv_valid,
    output logic [7:0]           inv_function,
    output logic [4:0]           inv_itag,
    input  logic                 inv_sent
);

    localparam int DRAIN_W = 8 + 5 + 6;

    logic [NUM_BANKS-1:0] marker_q;
    logic [NUM_BANKS-1:0] seen;
    logic [NUM_BANKS-1:0] seen_next;
    logic [7:0]           walk_function;
    logic [4:0]           walk_itag;
    logic                 walk_done;

    logic [DRAIN_W-1:0]   drain_head;
    logic                 drain_empty;
    logic [5:0]           snapshot;
    logic [5:0]           outstanding;

    // ------------------------------------------------------------------------
    // Walk
    // ------------------------------------------------------------------------
    // The markers come from return buffers along the spine, too far for the
    // walk-done decision and the drain queue's fill level in one cycle, so
    // they are registered here. The drain snapshot is then taken one cycle
    // later and may count one more response, which only delays the
    // completion.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            marker_q <= '0;
        end else begin
            marker_q <= marker;
        end
    end

    assign seen_next = seen | marker_q;
    assign walk_done = walk_busy & (&seen_next);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_busy <= 1'b0;
            seen      <= '0;
        end else if (walk_start) begin
            walk_busy <= 1'b1;
            seen      <= '0;
        end else begin
            walk_busy <= walk_busy & ~walk_done;
            seen      <= seen_next;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_start) begin
            walk_function <= start_function;
            walk_itag     <= start_itag;
        end
    end

    // ------------------------------------------------------------------------
    // Drain queue
    // ------------------------------------------------------------------------
    // Every response that left a bank before its marker is already counted
    // in the link queue when the last marker is taken.
    atc_fifo #(
        .WIDTH (DRAIN_W),
        .DEPTH (DRAIN_DEPTH)
    ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (walk_done),
        .push        (walk_done),
        .write_data  ({walk_function, walk_itag, enqueue_count}),
        .pop         (inv_sent),
        .head        (drain_head),
        .empty       (drain_empty),
        .full        (drain_full)
    );

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------
    // At most seventeen responses lie between the counts, so a negative
    // difference means the link has passed the snapshot.
    assign inv_function = drain_head[DRAIN_W-1 -: 8];
    assign inv_itag     = drain_head[6 +: 5];
    assign snapshot     = drain_head[5:0];
    assign outstanding  = snapshot - sent_count;
    assign inv_valid    = ~drain_empty & ((outstanding == '0) | outstanding[5]);

endmodule
