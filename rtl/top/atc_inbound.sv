// ============================================================================
// atc_inbound.sv: inbound completion and invalidation queue of one link
// ============================================================================

module atc_inbound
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

    // West port
    input  logic                 atscpl_valid,
    input  logic [ATSCPL_W-1:0]  atscpl_data,
    output logic                 atscpl_credit,

    // Queue head
    output logic                 head_valid,
    output logic                 head_walk,
    output logic [ATSCPL_W-1:0]  head_data,
    output logic [NUM_BANKS-1:0] head_bank,
    output logic [7:0]           head_set,
    input  logic                 pop
);

    localparam int ENTRY_W = 8 + ATSCPL_W;

    logic                port_clk;
    logic                in_valid;
    logic [ATSCPL_W-1:0] in_data;
    logic [KEY_W-1:0]    in_key;
    logic [2:0]          in_bank_index;
    logic [ENTRY_W-1:0]  in_entry;
    logic [NUM_BANKS-1:0] in_bank;
    logic [ENTRY_W-1:0]  fifo_head;
    logic                fifo_empty;

    logic [INBOUND_DEPTH-1:0][NUM_BANKS:0] control;
    logic [NUM_BANKS:0]  in_control;
    logic [2:0]          control_count;

    logic [2:0]          pending;
    logic                owed_grant;
    logic                grant;
    logic                credit_q;

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------
    // The west input delay leaves no room for the hash, so the port is
    // registered first and the queue is written one cycle later. The queue
    // always has room for the registered entry, because the credits never
    // exceed the queue depth.
    atc_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (atscpl_valid),
        .test_enable (test_enable),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        in_data <= atscpl_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= atscpl_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Bank and set hash
    // ------------------------------------------------------------------------
    assign in_key        = completion_key(2'(LINK), in_data);
    assign in_bank_index = bank_index(in_key, NUM_BANKS);

    always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            in_bank[b] = (in_bank_index == 3'(b));
        end
    end

    assign in_entry = {set_index(in_key), in_data};

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------
    atc_fifo #(
        .WIDTH (ENTRY_W),
        .DEPTH (INBOUND_DEPTH)
    ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (in_valid),
        .push        (in_valid),
        .write_data  (in_entry),
        .pop         (pop),
        .head        (fifo_head),
        .empty       (fifo_empty),
        /* verilator lint_off PINCONNECTEMPTY */
        .full        ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    assign head_valid = ~fifo_empty;
    assign head_set   = fifo_head[ATSCPL_W +: 8];
    assign head_data  = fifo_head[ATSCPL_W-1:0];

    // ------------------------------------------------------------------------
    // Head controls
    // ------------------------------------------------------------------------
    // The kind and bank of each entry are also kept in a small shift queue
    // whose first entry is the head, so the fill arbiter sees them straight
    // from flops instead of through the wide read mux.
    for (genvar i = 0; i < INBOUND_DEPTH; i++) begin : g_control
        localparam int ABOVE = (i + 1 < INBOUND_DEPTH) ? i + 1 : i;

        always_ff @(posedge clk) begin
            if (pop && (i + 1 < INBOUND_DEPTH) && (control_count > 3'(i + 1))) begin
                control[i] <= control[ABOVE];
            end else if (in_valid && (pop ? (control_count == 3'(i + 1)) : (control_count == 3'(i)))) begin
                control[i] <= in_control;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            control_count <= '0;
        end else begin
            control_count <= pop ? (control_count + 3'(in_valid) - 3'd1) : (control_count + 3'(in_valid));
        end
    end

    assign in_control = {in_data[CP_KIND], in_bank};
    assign head_walk  = control[0][NUM_BANKS];
    assign head_bank  = control[0][NUM_BANKS-1:0];

    // ------------------------------------------------------------------------
    // Credits to the link controller
    // ------------------------------------------------------------------------
    // The full allowance is owed from reset and is paid once the banks have
    // cleared their tags; each entry that leaves the queue is owed again.
    // A pop grants its own credit at once, so the pulse is registered at the
    // edge at which the entry leaves.
    assign owed_grant = banks_ready & (pending != 3'd0);
    assign grant      = owed_grant | (banks_ready & pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending  <= 3'(INBOUND_DEPTH);
            credit_q <= 1'b0;
        end else begin
            pending  <= pop ? (pending + 3'(!banks_ready)) : (pending - 3'(owed_grant));
            credit_q <= grant;
        end
    end

    assign atscpl_credit = credit_q & port_rst_n;

endmodule
