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

    // Two oldest entries
    output logic                head_valid,
    output logic                head_marker,
    output logic [1:0]          head_link,
    output logic [71:0]         head_data,
    input  logic                head_grant,
    output logic                next_valid,
    output logic [1:0]          next_link,
    output logic [71:0]         next_data,
    input  logic                next_grant
);

    localparam int ENTRY_W   = 1 + 2 + 72;
    localparam int BACKLOG   = RETURN_DEPTH - 2;
    localparam int BACKLOG_W = $clog2(BACKLOG);
    localparam int MARKER    = ENTRY_W - 1;
    localparam int LINK_LSB  = 72;

    logic               in_valid;
    logic [1:0]         in_kind;
    logic [1:0]         in_link;
    logic [71:0]        in_data;
    logic               in_buffered;
    logic [ENTRY_W-1:0] in_entry;

    logic               valid0;
    logic               valid1;
    logic [2:0]         backlog_count;
    logic [ENTRY_W-1:0] window0;
    logic [ENTRY_W-1:0] window1;
    logic [ENTRY_W-1:0] view0;
    logic [ENTRY_W-1:0] view1;
    logic               view0_valid;
    logic               view1_valid;
    logic               take0;
    logic               take1;
    logic               kept0;
    logic               kept1;
    logic               in_kept;
    logic [1:0]         kept;
    logic [2:0]         remaining;
    logic [1:0]         backlog_pops;
    logic               backlog_push;

    logic [BACKLOG_W-1:0]            backlog_front;
    logic [BACKLOG_W-1:0]            backlog_tail;
    logic [BACKLOG-1:0][ENTRY_W-1:0] backlog;
    logic [ENTRY_W-1:0]              backlog0;
    logic [ENTRY_W-1:0]              backlog1;
    logic [ENTRY_W-1:0]              window0_source;
    logic [ENTRY_W-1:0]              window1_source;
    logic                            window0_clk;
    logic                            window1_clk;

    logic [2:0]         credits_owed;
    logic [1:0]         freed;
    logic [2:0]         owed;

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

    assign in_buffered = in_valid & ((in_kind == RSP_XREQ) | (in_kind == RSP_DONE));
    assign in_entry    = {in_kind == RSP_DONE, in_link, in_data};

    // ------------------------------------------------------------------------
    // Two oldest entries
    // ------------------------------------------------------------------------
    // Entries are kept in arrival order as two window registers, a backlog
    // and the input register. While a window register is empty the input
    // register stands in for it, so an uncontended response passes in the
    // cycle that it arrives.
    assign view0       = valid0 ? window0 : in_entry;
    assign view0_valid = valid0 | in_buffered;
    assign view1       = valid1 ? window1 : in_entry;
    assign view1_valid = valid1 | (valid0 & in_buffered);

    assign head_marker = view0_valid & view0[MARKER];
    assign head_valid  = view0_valid & ~view0[MARKER];
    assign head_link   = view0[LINK_LSB +: 2];
    assign head_data   = view0[71:0];

    // The second entry may only pass a first entry of another link, and a
    // marker waits until it is first.
    assign next_valid = view1_valid & ~view1[MARKER] & view0_valid
                      & (view1[LINK_LSB +: 2] != view0[LINK_LSB +: 2]);
    assign next_link  = view1[LINK_LSB +: 2];
    assign next_data  = view1[71:0];

    // Markers are always taken by their link's invalidation engine
    assign take0 = head_marker | (head_valid & head_grant);
    assign take1 = next_valid & next_grant;

    // ------------------------------------------------------------------------
    // Refill
    // ------------------------------------------------------------------------
    assign kept0     = valid0 & ~take0;
    assign kept1     = valid1 & ~take1;
    assign in_kept   = in_buffered & ~((~valid0 & take0) | (valid0 & ~valid1 & take1));
    assign kept      = 2'(kept0) + 2'(kept1);
    assign remaining = 3'(kept) + backlog_count + 3'(in_kept);

    always_comb begin
        if (kept == 2'd2) begin
            backlog_pops = 2'd0;
        end else if (kept == 2'd1) begin
            backlog_pops = (backlog_count != 3'd0) ? 2'd1 : 2'd0;
        end else if (backlog_count >= 3'd2) begin
            backlog_pops = 2'd2;
        end else begin
            backlog_pops = 2'(backlog_count);
        end
    end

    assign backlog_push = in_kept & ((3'(kept) + backlog_count) >= 3'd2);

    assign backlog0 = backlog[backlog_front];
    assign backlog1 = backlog[backlog_front + BACKLOG_W'(1)];

    always_comb begin
        if (kept0) begin
            window0_source = window0;
        end else if (kept1) begin
            window0_source = window1;
        end else if (backlog_count != 3'd0) begin
            window0_source = backlog0;
        end else begin
            window0_source = in_entry;
        end

        if (kept0 & kept1) begin
            window1_source = window1;
        end else if (kept0 | kept1) begin
            window1_source = (backlog_count != 3'd0) ? backlog0 : in_entry;
        end else begin
            window1_source = (backlog_count >= 3'd2) ? backlog1 : in_entry;
        end
    end

    atc_clock_gate u_window0_gate (
        .clk         (clk),
        .enable      (~kept0),
        .test_enable (test_enable),
        .gated_clk   (window0_clk)
    );

    atc_clock_gate u_window1_gate (
        .clk         (clk),
        .enable      (~(kept0 & kept1)),
        .test_enable (test_enable),
        .gated_clk   (window1_clk)
    );

    always_ff @(posedge window0_clk) begin
        window0 <= window0_source;
    end

    always_ff @(posedge window1_clk) begin
        window1 <= window1_source;
    end

    // ------------------------------------------------------------------------
    // Backlog
    // ------------------------------------------------------------------------
    // An arriving entry is always stored at the backlog tail, which is free
    // whenever one can arrive; the tail only advances when it stays there.
    // The pointers wrap by width, so the backlog depth is a power of two.
    for (genvar i = 0; i < BACKLOG; i++) begin : g_backlog
        logic               gated_clk;
        logic [ENTRY_W-1:0] entry;

        atc_clock_gate u_gate (
            .clk         (clk),
            .enable      (in_buffered && (backlog_tail == BACKLOG_W'(i))),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            entry <= in_entry;
        end

        assign backlog[i] = entry;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid0        <= 1'b0;
            valid1        <= 1'b0;
            backlog_count <= '0;
            backlog_front <= '0;
            backlog_tail  <= '0;
        end else begin
            valid0        <= (remaining != 3'd0);
            valid1        <= (remaining >= 3'd2);
            backlog_count <= (remaining >= 3'd2) ? (remaining - 3'd2) : 3'd0;
            backlog_front <= backlog_front + BACKLOG_W'(backlog_pops);
            backlog_tail  <= backlog_tail + BACKLOG_W'(backlog_push);
        end
    end

    // ------------------------------------------------------------------------
    // Credits to the bank
    // ------------------------------------------------------------------------
    // Two entries can leave in one cycle, and the bank takes one credit a
    // cycle, so the second waits a cycle here.
    assign freed = 2'(take0) + 2'(take1);
    assign owed  = credits_owed + 3'(freed);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= '0;
            ret_credit   <= 1'b0;
        end else begin
            credits_owed <= owed - 3'(owed != 3'd0);
            ret_credit   <= (owed != 3'd0);
        end
    end

endmodule
