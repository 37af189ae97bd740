// ============================================================================
// atc_fill_arbiter.sv: fill, walk and inject command arbiter
// ============================================================================

module atc_fill_arbiter
    import atc_pkg::*;
#(
    parameter int NUM_BANKS = 8
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                banks_ready,

    // Inbound queue heads
    input  logic [NUM_LINKS-1:0]                head_valid,
    input  logic [NUM_LINKS-1:0]                head_walk,
    input  logic [NUM_LINKS-1:0][ATSCPL_W-1:0]  head_data,
    input  logic [NUM_LINKS-1:0][NUM_BANKS-1:0] head_bank,
    input  logic [NUM_LINKS-1:0][7:0]           head_set,
    output logic [NUM_LINKS-1:0]                head_pop,

    // Invalidation engines
    input  logic [NUM_LINKS-1:0]                walk_busy,
    input  logic [NUM_LINKS-1:0]                drain_full,
    output logic [NUM_LINKS-1:0]                walk_start,

    // Error injection from the register block
    input  logic [NUM_BANKS-1:0]                inject_valid,
    input  logic [NUM_BANKS-1:0][2:0]           inject_control,
    output logic [NUM_BANKS-1:0]                inject_taken,

    // Fill queue credits from the banks
    input  logic [NUM_BANKS-1:0]                fill_pop,

    // Fill bus
    output logic [NUM_BANKS-1:0]                fil_valid,
    output logic [1:0]                          fil_kind,
    output logic [1:0]                          fil_link,
    output logic [7:0]                          fil_set,
    output logic [ATSCPL_W-1:0]                 fil_data
);

    logic                 pools_open;
    logic                 open_pulse;
    logic [NUM_BANKS-1:0] fill_pop_q;
    logic [NUM_BANKS-1:0] fill_available;
    logic [NUM_BANKS-1:0] fill_take;
    logic [NUM_LINKS-1:0] is_walk;
    logic [NUM_LINKS-1:0] eligible;
    logic [NUM_LINKS-1:0] last_link;
    logic [NUM_LINKS-1:0] pick;
    logic [NUM_BANKS-1:0] inject_ready;
    logic [NUM_BANKS-1:0] inject_pick;
    logic [2:0]           inject_picked;
    logic                 inject_eligible;
    logic                 link_send;

    // ------------------------------------------------------------------------
    // Fill queue credits
    // ------------------------------------------------------------------------
    // The pools start empty and receive their credits once the banks have
    // cleared their tags. The bank-ready flag then only feeds the pool
    // counts, and the eligibility below starts from the pools' own flops.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pools_open <= 1'b0;
            fill_pop_q <= '0;
        end else begin
            pools_open <= banks_ready;
            fill_pop_q <= fill_pop;
        end
    end

    assign open_pulse = banks_ready & ~pools_open;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pool
        logic [1:0] returned;

        assign returned = open_pulse ? 2'(FILL_QUEUE_DEPTH) : {1'b0, fill_pop_q[b]};

        atc_credit_counter #(
            .WIDTH        (2),
            .INIT         (0),
            .RETURN_WIDTH (2)
        ) u_fill (
            .clk       (clk),
            .rst_n     (rst_n),
            .returned  (returned),
            .take      (fill_take[b]),
            .available (fill_available[b])
        );
    end

    // ------------------------------------------------------------------------
    // Eligibility
    // ------------------------------------------------------------------------
    // A walk goes to every bank at once, one walk per link at a time, and
    // only when its drain entry is already free.
    for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
        assign is_walk[l]  = head_walk[l];
        assign eligible[l] = head_valid[l]
                           & (is_walk[l] ? ((&fill_available) & ~walk_busy[l] & ~drain_full[l])
                                         : (|(head_bank[l] & fill_available)));
    end

    assign inject_ready    = inject_valid & fill_available;
    assign inject_eligible = |inject_ready;

    // ------------------------------------------------------------------------
    // Pick
    // ------------------------------------------------------------------------
    // Inject commands are rare single commands and go first
    always_comb begin
        logic [NUM_LINKS-1:0] above;
        logic [NUM_LINKS-1:0] upper;
        logic                 found;
        above = '0;
        for (int l = 1; l < NUM_LINKS; l++) begin
            above[l] = above[l-1] | last_link[l-1];
        end
        upper = eligible & above;
        pick  = '0;
        found = inject_eligible;
        for (int l = 0; l < NUM_LINKS; l++) begin
            if (upper[l] && !found) begin
                pick[l] = 1'b1;
                found   = 1'b1;
            end
        end
        for (int l = 0; l < NUM_LINKS; l++) begin
            if (eligible[l] && !found) begin
                pick[l] = 1'b1;
                found   = 1'b1;
            end
        end
    end

    // One inject command a cycle, lowest bank first
    always_comb begin
        logic found;
        inject_pick   = '0;
        inject_picked = '0;
        found         = 1'b0;
        for (int b = 0; b < NUM_BANKS; b++) begin
            if (inject_ready[b] && !found) begin
                inject_pick[b] = 1'b1;
                found          = 1'b1;
            end
        end
        for (int b = 0; b < NUM_BANKS; b++) begin
            inject_picked = inject_picked | ({3{inject_pick[b]}} & inject_control[b]);
        end
    end

    assign link_send    = |pick;
    assign inject_taken = inject_pick;
    assign head_pop     = pick;
    assign walk_start   = pick & is_walk;

    always_comb begin
        fill_take = inject_pick;
        for (int l = 0; l < NUM_LINKS; l++) begin
            fill_take = fill_take
                      | ({NUM_BANKS{pick[l] & is_walk[l]}})
                      | ({NUM_BANKS{pick[l] & ~is_walk[l]}} & head_bank[l]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_link <= '0;
        end else if (link_send) begin
            last_link <= pick;
        end
    end

    // ------------------------------------------------------------------------
    // Fill bus register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fil_valid <= '0;
        end else begin
            fil_valid <= fill_take;
        end
    end

    always_ff @(posedge clk) begin
        if (inject_eligible) begin
            fil_kind <= FIL_INJECT;
            fil_link <= '0;
            fil_set  <= '0;
            fil_data <= {{(ATSCPL_W-3){1'b0}}, inject_picked};
        end else if (link_send) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                if (pick[l]) begin
                    fil_kind <= is_walk[l] ? FIL_WALK : FIL_FILL;
                    fil_link <= 2'(l);
                    fil_set  <= head_set[l];
                    fil_data <= head_data[l];
                end
            end
        end
    end

endmodule
