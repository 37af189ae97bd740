// ============================================================================
// atc_ingress.sv: east input register, bank hash and ingress queue
// ============================================================================

module atc_ingress
    import atc_pkg::*;
#(
    parameter int LINK      = 0,
    parameter int NUM_BANKS = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 port_rst_n,
    input  logic                 test_enable,
    input  logic                 banks_ready,

    // East port
    input  logic                 lkup_valid,
    output logic                 lkup_ready,
    input  logic [LOOKUP_W-1:0]  lkup_data,

    // Issue window
    output logic                 oldest_valid,
    output logic [NUM_BANKS-1:0] oldest_bank,
    output logic [7:0]           oldest_set,
    output logic [LOOKUP_W-1:0]  oldest_lookup,
    output logic                 second_valid,
    output logic [NUM_BANKS-1:0] second_bank,
    output logic [7:0]           second_set,
    output logic [LOOKUP_W-1:0]  second_lookup,
    input  logic                 pop_oldest,
    input  logic                 pop_second
);

    localparam int ENTRY_W = NUM_BANKS + 8 + LOOKUP_W;

    logic                ready_q;
    logic                east_valid;
    logic [LOOKUP_W-1:0] east_lookup;
    logic                east_arrival;
    logic [KEY_W-1:0]    east_key;
    logic [2:0]          east_bank_index;
    logic [ENTRY_W-1:0]  east_entry;

    logic [2:0]          count;
    logic [2:0]          count_kept;
    logic [2:0]          count_taken;
    logic                ready_kept;
    logic                ready_taken;
    logic                pop;
    logic [ENTRY_W-1:0]  window0;
    logic [ENTRY_W-1:0]  window1;
    logic [ENTRY_W-1:0]  window0_source;
    logic [ENTRY_W-1:0]  window1_source;
    logic                load0;
    logic                load1;
    logic                window0_clk;
    logic                window1_clk;

    logic [1:0][ENTRY_W-1:0] backlog;
    logic                    backlog_tail;
    logic                    backlog_front;
    logic                    backlog_nonempty;
    logic                    backlog_push;
    logic                    backlog_pop;

    // ------------------------------------------------------------------------
    // East input register
    // ------------------------------------------------------------------------
    assign lkup_ready   = ready_q & port_rst_n;
    assign east_arrival = lkup_valid & lkup_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            east_valid <= 1'b0;
        end else begin
            east_valid <= east_arrival;
        end
    end

    always_ff @(posedge clk) begin
        east_lookup <= lkup_data;
    end

    // ------------------------------------------------------------------------
    // Bank and set hash
    // ------------------------------------------------------------------------
    assign east_key        = lookup_key(2'(LINK), east_lookup);
    assign east_bank_index = bank_index(east_key, NUM_BANKS);

    always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            east_entry[ENTRY_W-NUM_BANKS+b] = (east_bank_index == 3'(b));
        end
        east_entry[LOOKUP_W +: 8]   = set_index(east_key);
        east_entry[LOOKUP_W-1:0]    = east_lookup;
    end

    // ------------------------------------------------------------------------
    // Occupancy and ready
    // ------------------------------------------------------------------------
    // The queue holds the two window entries and a two-entry backlog. Ready
    // is registered, so it counts both the east register and the lookup
    // that may be accepted in this cycle.
    // Both outcomes of the late pop are formed first, and the pop selects
    assign pop         = pop_oldest | pop_second;
    assign count_kept  = count + 3'(east_valid);
    assign count_taken = count_kept - 3'd1;
    assign ready_kept  = banks_ready & ((count_kept + 3'(east_arrival)) <= 3'd3);
    assign ready_taken = banks_ready & ((count_taken + 3'(east_arrival)) <= 3'd3);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count   <= '0;
            ready_q <= 1'b0;
        end else begin
            count   <= pop ? count_taken : count_kept;
            ready_q <= pop ? ready_taken : ready_kept;
        end
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------
    assign backlog_nonempty = (count >= 3'd3);
    assign window0_source   = (count >= 3'd2) ? window1 : east_entry;
    assign window1_source   = backlog_nonempty ? backlog[backlog_front] : east_entry;
    assign load0            = pop_oldest | (count == 3'd0);
    assign load1            = pop | (count <= 3'd1);

    atc_clock_gate u_window0_gate (
        .clk         (clk),
        .enable      (load0),
        .test_enable (test_enable),
        .gated_clk   (window0_clk)
    );

    atc_clock_gate u_window1_gate (
        .clk         (clk),
        .enable      (load1),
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
    // An arriving lookup is always stored at the backlog tail, which is free
    // whenever one can arrive; the tail only advances when it stays there.
    assign backlog_push = east_valid & (pop ? (count >= 3'd3) : (count >= 3'd2));
    assign backlog_pop  = pop & backlog_nonempty;

    for (genvar i = 0; i < 2; i++) begin : g_backlog
        logic               gated_clk;
        logic [ENTRY_W-1:0] entry;

        atc_clock_gate u_gate (
            .clk         (clk),
            .enable      (east_valid && (backlog_tail == 1'(i))),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            entry <= east_entry;
        end

        assign backlog[i] = entry;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            backlog_tail  <= 1'b0;
            backlog_front <= 1'b0;
        end else begin
            backlog_tail  <= backlog_tail ^ backlog_push;
            backlog_front <= backlog_front ^ backlog_pop;
        end
    end

    // ------------------------------------------------------------------------
    // Window outputs
    // ------------------------------------------------------------------------
    assign oldest_valid  = (count != 3'd0);
    assign oldest_bank   = window0[ENTRY_W-1 -: NUM_BANKS];
    assign oldest_set    = window0[LOOKUP_W +: 8];
    assign oldest_lookup = window0[LOOKUP_W-1:0];
    assign second_valid  = (count >= 3'd2);
    assign second_bank   = window1[ENTRY_W-1 -: NUM_BANKS];
    assign second_set    = window1[LOOKUP_W +: 8];
    assign second_lookup = window1[LOOKUP_W-1:0];

endmodule
