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

    // Three oldest entries to the arbiter
    output logic [2:0]          view_valid,
    output logic [2:0]          view_marker,
    output logic [2:0][1:0]     view_link,
    output logic                head_marker,

    // Takes of the first and second entry, granted a cycle earlier
    output logic [71:0]         head_data,
    input  logic                head_take,
    output logic [71:0]         next_data,
    input  logic                next_take
);

    localparam int ENTRY_W  = 1 + 2 + 72;
    localparam int MARKER   = ENTRY_W - 1;
    localparam int LINK_LSB = 72;
    localparam int COUNT_W  = $clog2(RETURN_DEPTH + 1);

    logic                                 in_valid;
    logic [1:0]                           in_kind;
    logic [1:0]                           in_link;
    logic [71:0]                          in_data;
    logic                                 in_buffered;
    logic [ENTRY_W-1:0]                   in_entry;

    logic [COUNT_W-1:0]                   count;
    logic                                 nonempty;
    logic                                 two_held;
    logic                                 three_held;
    logic [RETURN_DEPTH-1:0][ENTRY_W-1:0] entry;
    logic [ENTRY_W-1:0]                   view0;
    logic                                 view0_valid;
    logic [ENTRY_W-1:0]                   view1;
    logic                                 view1_valid;
    logic [ENTRY_W-1:0]                   view2;
    logic                                 view2_valid;
    logic                                 take0;
    logic                                 take1;
    logic [1:0]                           removed;
    logic [COUNT_W-1:0]                   count_after;
    logic [COUNT_W-1:0]                   count_plus;
    logic [COUNT_W-1:0]                   count_minus1;
    logic [COUNT_W-1:0]                   count_minus2;

    logic [2:0]                           credits_owed;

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
    // Three oldest entries
    // ------------------------------------------------------------------------
    // Entries are kept in arrival order with the oldest in entry 0, and the
    // input register stands in for the first free entry, so a response is
    // offered in the cycle that it arrives. The arbiter grants from this
    // view with one cycle of delay, and knows which entries its grants in
    // flight and a marker at the head remove.
    assign view0       = nonempty ? entry[0] : in_entry;
    assign view0_valid = nonempty | in_buffered;
    assign view1       = two_held ? entry[1] : in_entry;
    assign view1_valid = two_held | (nonempty & in_buffered);
    assign view2       = three_held ? entry[2] : in_entry;
    assign view2_valid = three_held | (two_held & in_buffered);

    assign view_valid  = {view2_valid, view1_valid, view0_valid};
    assign view_marker = {view2[MARKER], view1[MARKER], view0[MARKER]};
    assign view_link   = {view2[LINK_LSB +: 2], view1[LINK_LSB +: 2], view0[LINK_LSB +: 2]};

    assign head_marker = view0_valid & view0[MARKER];
    assign head_data   = view0[71:0];
    assign next_data   = entry[1][71:0];

    // Markers are always taken by their link's invalidation engine
    assign take0 = head_marker | head_take;
    assign take1 = next_take;

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Taken entries close up by one or two places and an arrival joins at
    // the end, so every entry loads from one of three sources: the entry one
    // or two places up, or the input register.
    // The count for each number of takes is formed ahead of the takes
    assign removed      = 2'(take0) + 2'(take1);
    assign count_plus   = count + COUNT_W'(in_buffered);
    assign count_minus1 = count_plus - COUNT_W'(1);
    assign count_minus2 = count_plus - COUNT_W'(2);

    always_comb begin
        if (take0 & take1) begin
            count_after = count_minus2;
        end else if (take0 | take1) begin
            count_after = count_minus1;
        end else begin
            count_after = count_plus;
        end
    end

    for (genvar i = 0; i < RETURN_DEPTH; i++) begin : g_entry
        logic [1:0]         shift;
        logic               from_next;
        logic               from_second;
        logic               from_input;
        logic               load;
        logic               gated_clk;
        logic [ENTRY_W-1:0] up_one;
        logic [ENTRY_W-1:0] up_two;
        logic [ENTRY_W-1:0] stored;

        // Entry 0 stays when only the second entry leaves
        if (i == 0) begin : g_first
            assign shift = (take0 & take1) ? 2'd2 : 2'(take0);
        end else begin : g_rest
            assign shift = removed;
        end

        if (i + 1 < RETURN_DEPTH) begin : g_one
            assign up_one    = entry[i+1];
            assign from_next = (shift == 2'd1) & (count > COUNT_W'(i + 1));
        end else begin : g_one_none
            assign up_one    = in_entry;
            assign from_next = 1'b0;
        end

        if (i + 2 < RETURN_DEPTH) begin : g_two
            assign up_two      = entry[i+2];
            assign from_second = (shift == 2'd2) & (count > COUNT_W'(i + 2));
        end else begin : g_two_none
            assign up_two      = in_entry;
            assign from_second = 1'b0;
        end

        assign from_input = ~from_next & ~from_second;
        assign load       = (shift != 2'd0) | (in_buffered & (count == COUNT_W'(i)));

        atc_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= ({ENTRY_W{from_next}} & up_one)
                    | ({ENTRY_W{from_second}} & up_two)
                    | ({ENTRY_W{from_input}} & in_entry);
        end

        assign entry[i] = stored;
    end

    // Flags of the count are registered beside it for the arbiter path
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count      <= '0;
            nonempty   <= 1'b0;
            two_held   <= 1'b0;
            three_held <= 1'b0;
        end else begin
            count      <= count_after;
            nonempty   <= (count_after != '0);
            two_held   <= (count_after >= COUNT_W'(2));
            three_held <= (count_after >= COUNT_W'(3));
        end
    end

    // ------------------------------------------------------------------------
    // Credits to the bank
    // ------------------------------------------------------------------------
    // Two entries can leave in one cycle, and the bank takes one credit a
    // cycle, so the second waits a cycle here.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= '0;
            ret_credit   <= 1'b0;
        end else begin
            ret_credit <= (credits_owed != 3'd0) | take0 | take1;
            if (credits_owed == 3'd0) begin
                credits_owed <= {2'b00, take0 & take1};
            end else if (take0 & take1) begin
                credits_owed <= credits_owed + 3'd1;
            end else if (!(take0 | take1)) begin
                credits_owed <= credits_owed - 3'd1;
            end
        end
    end

endmodule
