// ============================================================================
// atc_issue.sv: issue allocator and ingress credit pools
// ============================================================================

module atc_issue
    import atc_pkg::*;
#(
    parameter int NUM_BANKS = 8
) (
    input  logic                                clk,
    input  logic                                rst_n,

    // Issue windows
    input  logic [NUM_LINKS-1:0]                oldest_valid,
    input  logic [NUM_LINKS-1:0][NUM_BANKS-1:0] oldest_bank,
    input  logic [NUM_LINKS-1:0][7:0]           oldest_set,
    input  logic [NUM_LINKS-1:0][LOOKUP_W-1:0]  oldest_lookup,
    input  logic [NUM_LINKS-1:0]                second_valid,
    input  logic [NUM_LINKS-1:0][NUM_BANKS-1:0] second_bank,
    input  logic [NUM_LINKS-1:0][7:0]           second_set,
    input  logic [NUM_LINKS-1:0][LOOKUP_W-1:0]  second_lookup,
    output logic [NUM_LINKS-1:0]                pop_oldest,
    output logic [NUM_LINKS-1:0]                pop_second,

    // Bank credit bundles
    input  logic [NUM_BANKS-1:0]                crd_pop,
    input  logic [NUM_BANKS-1:0]                crd_release_valid,
    input  logic [NUM_BANKS-1:0][1:0]           crd_release_link,
    input  logic [NUM_BANKS-1:0]                crd_park_valid,
    input  logic [NUM_BANKS-1:0][1:0]           crd_park_link,
    input  logic [NUM_BANKS-1:0][NUM_LINKS-1:0] crd_ready,

    // Link output queue releases from the west end
    input  logic [NUM_LINKS-1:0]                link_release,

    // Link request buses
    output logic [NUM_LINKS-1:0][NUM_BANKS-1:0] issue_bank,
    output logic [NUM_LINKS-1:0]                issue_op,
    output logic [NUM_LINKS-1:0][7:0]           issue_set,
    output logic [NUM_LINKS-1:0][LOOKUP_W-1:0]  issue_lookup
);

    localparam int RETURN_W = $clog2(NUM_BANKS + 2);

    // Candidate order within a link
    localparam int REPLAY = 0;
    localparam int OLDEST = 1;
    localparam int SECOND = 2;

    logic [NUM_BANKS-1:0]                     pop_q;
    logic [NUM_BANKS-1:0]                     bank_available;
    logic [NUM_BANKS-1:0]                     bank_take;
    logic [NUM_LINKS-1:0]                     link_available;
    logic [NUM_LINKS-1:0][NUM_BANKS-1:0]      replay_bank;
    logic [NUM_BANKS-1:0][1:0]                last_link;
    logic [NUM_LINKS-1:0][2:0][NUM_BANKS-1:0] candidate_bank;
    logic [NUM_LINKS-1:0][2:0]                eligible;
    logic [NUM_LINKS-1:0][2:0]                primary;
    logic [NUM_LINKS-1:0][2:0]                secondary;
    logic [NUM_LINKS-1:0]                     lost;
    logic [NUM_LINKS-1:0][2:0]                chosen;
    logic [NUM_LINKS-1:0][NUM_BANKS-1:0]      next_bank;

    // ------------------------------------------------------------------------
    // Bank input queue pools
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_q <= '0;
        end else begin
            pop_q <= crd_pop;
        end
    end

    always_comb begin
        bank_take = '0;
        for (int l = 0; l < NUM_LINKS; l++) begin
            bank_take = bank_take | next_bank[l];
        end
    end

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_pool
        atc_credit_counter #(
            .WIDTH        (3),
            .INIT         (BANK_QUEUE_DEPTH),
            .RETURN_WIDTH (1),
            .EXACT        (1'b0)
        ) u_bank (
            .clk       (clk),
            .rst_n     (rst_n),
            .returned  (pop_q[b]),
            .take      (bank_take[b]),
            .available (bank_available[b])
        );
    end

    // ------------------------------------------------------------------------
    // Link priority at each bank
    // ------------------------------------------------------------------------
    // Each bank rotates its own priority past the link it last served, so
    // links that contend for one bank are served in turn whatever the rate
    // at which that bank frees its queue. The pointer follows the issue
    // register a cycle later to keep it off the allocation path.
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_priority
        logic served;

        assign served = issue_bank[0][b] | issue_bank[1][b] | issue_bank[2][b] | issue_bank[3][b];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                last_link[b] <= '0;
            end else if (served) begin
                last_link[b] <= {issue_bank[3][b] | issue_bank[2][b], issue_bank[3][b] | issue_bank[1][b]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Per-link pools, replay candidate and eligibility
    // ------------------------------------------------------------------------
    for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
        logic [NUM_BANKS-1:0] release_q;
        logic [NUM_BANKS-1:0] park_q;
        logic [NUM_BANKS-1:0] ready_q;
        logic                 release_west_q;
        logic [RETURN_W-1:0]  link_return_q;
        logic [NUM_BANKS-1:0] slot_available;
        logic [NUM_BANKS-1:0] replay_available;
        logic [NUM_BANKS-1:0] slot_take;
        logic [NUM_BANKS-1:0] replay_take;
        logic [NUM_BANKS-1:0] lookup_ok;
        logic [NUM_BANKS-1:0] replay_ok;
        logic [NUM_BANKS-1:0] pick;

        // Returned credits
        for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    release_q[b] <= 1'b0;
                    park_q[b]    <= 1'b0;
                    ready_q[b]   <= 1'b0;
                end else begin
                    release_q[b] <= crd_release_valid[b] & (crd_release_link[b] == 2'(l));
                    park_q[b]    <= crd_park_valid[b] & (crd_park_link[b] == 2'(l));
                    ready_q[b]   <= crd_ready[b][l];
                end
            end
        end

        // Parked lookups and west releases are summed a cycle ahead of the pool
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                release_west_q <= 1'b0;
                link_return_q  <= '0;
            end else begin
                logic [RETURN_W-1:0] sum;
                sum = RETURN_W'(release_west_q);
                for (int b = 0; b < NUM_BANKS; b++) begin
                    sum = sum + RETURN_W'(park_q[b]);
                end
                release_west_q <= link_release[l];
                link_return_q  <= sum;
            end
        end

        atc_credit_counter #(
            .WIDTH        (5),
            .INIT         (LINK_QUEUE_DEPTH),
            .RETURN_WIDTH (RETURN_W)
        ) u_link (
            .clk       (clk),
            .rst_n     (rst_n),
            .returned  (link_return_q),
            .take      (|chosen[l]),
            .available (link_available[l])
        );

        assign slot_take   = ({NUM_BANKS{chosen[l][OLDEST]}} & oldest_bank[l])
                           | ({NUM_BANKS{chosen[l][SECOND]}} & second_bank[l]);
        assign replay_take = {NUM_BANKS{chosen[l][REPLAY]}} & replay_bank[l];

        for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pool
            atc_credit_counter #(
                .WIDTH        (5),
                .INIT         (SLOTS_PER_LINK),
                .RETURN_WIDTH (1)
            ) u_slot (
                .clk       (clk),
                .rst_n     (rst_n),
                .returned  (release_q[b]),
                .take      (slot_take[b]),
                .available (slot_available[b])
            );

            atc_credit_counter #(
                .WIDTH        (5),
                .INIT         (0),
                .RETURN_WIDTH (1)
            ) u_replay (
                .clk       (clk),
                .rst_n     (rst_n),
                .returned  (ready_q[b]),
                .take      (replay_take[b]),
                .available (replay_available[b])
            );
        end

        // Replay candidate: the next bank with ready requests after the
        // current one, chosen a cycle ahead
        always_comb begin
            logic [NUM_BANKS-1:0] above;
            logic [NUM_BANKS-1:0] upper;
            logic                 found;
            above = '0;
            for (int b = 1; b < NUM_BANKS; b++) begin
                above[b] = above[b-1] | replay_bank[l][b-1];
            end
            upper = replay_available & above;
            pick  = '0;
            found = 1'b0;
            for (int b = 0; b < NUM_BANKS; b++) begin
                if (upper[b] && !found) begin
                    pick[b] = 1'b1;
                    found   = 1'b1;
                end
            end
            for (int b = 0; b < NUM_BANKS; b++) begin
                if (replay_available[b] && !found) begin
                    pick[b] = 1'b1;
                    found   = 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                replay_bank[l] <= '0;
            end else begin
                replay_bank[l] <= pick;
            end
        end

        // Eligibility
        assign lookup_ok = {NUM_BANKS{link_available[l]}} & bank_available & slot_available;
        assign replay_ok = {NUM_BANKS{link_available[l]}} & bank_available & replay_available;

        assign candidate_bank[l][REPLAY] = replay_bank[l];
        assign candidate_bank[l][OLDEST] = oldest_bank[l];
        assign candidate_bank[l][SECOND] = second_bank[l];

        assign eligible[l][REPLAY] = |(replay_bank[l] & replay_ok);
        assign eligible[l][OLDEST] = oldest_valid[l] & (|(oldest_bank[l] & lookup_ok));
        assign eligible[l][SECOND] = second_valid[l] & (|(second_bank[l] & lookup_ok))
                                   & ~(|(oldest_bank[l] & second_bank[l]));

        // First and second proposals of this link
        assign primary[l][REPLAY]   = eligible[l][REPLAY];
        assign primary[l][OLDEST]   = eligible[l][OLDEST] & ~eligible[l][REPLAY];
        assign primary[l][SECOND]   = eligible[l][SECOND] & ~eligible[l][REPLAY] & ~eligible[l][OLDEST];
        assign secondary[l][REPLAY] = 1'b0;
        assign secondary[l][OLDEST] = eligible[l][REPLAY] & eligible[l][OLDEST];
        assign secondary[l][SECOND] = eligible[l][SECOND] & (eligible[l][REPLAY] ^ eligible[l][OLDEST]);
    end

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------
    // Each link proposes its first eligible candidate (replay, oldest,
    // second). A bank goes to the proposal of the link that its priority
    // puts first. A link that lost then offers its next eligible candidate,
    // which may take a bank that no first proposal named, again by the
    // bank's priority.
    for (genvar l = 0; l < NUM_LINKS; l++) begin : g_allocate
        logic [NUM_LINKS-1:0][2:0][2:0] lost_term;
        logic [NUM_LINKS-1:0][2:0][2:0] blocked_term;
        logic [NUM_LINKS-1:0][1:0][1:0] beaten_term;
        logic                           blocked;
        logic                           beaten;
        logic                           first_win;
        logic                           second_win;
        logic                           data_from_second;

        for (genvar k = 0; k < NUM_LINKS; k++) begin : g_other
            // Link k goes before link l at the bank of each of l's candidates
            logic [NUM_BANKS-1:0] ahead;
            logic [2:0]           higher;

            for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
                assign ahead[b] = ((2'(k) - last_link[b] - 2'd1) < (2'(l) - last_link[b] - 2'd1));
            end

            for (genvar d = 0; d < 3; d++) begin : g_candidate
                assign higher[d] = |(candidate_bank[l][d] & ahead);
            end

            for (genvar c = 0; c < 3; c++) begin : g_theirs
                for (genvar d = 0; d < 3; d++) begin : g_ours
                    logic conflict;

                    if (k == l) begin : g_self
                        assign conflict = 1'b0;
                    end else begin : g_pair
                        assign conflict = |(candidate_bank[k][c] & candidate_bank[l][d]);
                    end

                    assign lost_term[k][c][d]    = higher[d] & primary[k][c] & primary[l][d] & conflict;
                    assign blocked_term[k][c][d] = primary[k][c] & secondary[l][d] & conflict;

                    // A higher link whose second proposal is blocked would
                    // block this one on the same bank too, so only its first
                    // outcome is needed here.
                    if ((c != REPLAY) && (d != REPLAY)) begin : g_second
                        assign beaten_term[k][c-1][d-1] = higher[d] & lost[k] & secondary[k][c]
                                                        & secondary[l][d] & conflict;
                    end
                end
            end
        end

        assign lost[l]    = |lost_term;
        assign blocked    = |blocked_term;
        assign beaten     = |beaten_term;
        assign first_win  = (|eligible[l]) & ~lost[l];
        assign second_win = (secondary[l][OLDEST] | secondary[l][SECOND]) & lost[l] & ~blocked & ~beaten;

        assign chosen[l]     = ({3{first_win}} & primary[l]) | ({3{second_win}} & secondary[l]);
        assign pop_oldest[l] = chosen[l][OLDEST];
        assign pop_second[l] = chosen[l][SECOND];
        assign next_bank[l]  = ({NUM_BANKS{chosen[l][REPLAY]}} & replay_bank[l])
                             | ({NUM_BANKS{chosen[l][OLDEST]}} & oldest_bank[l])
                             | ({NUM_BANKS{chosen[l][SECOND]}} & second_bank[l]);

        // The lookup data only needs the first proposal's outcome
        assign data_from_second = ~eligible[l][OLDEST] | (primary[l][OLDEST] & lost[l]);

        // Issue register
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                issue_bank[l] <= '0;
                issue_op[l]   <= 1'b0;
            end else begin
                issue_bank[l] <= next_bank[l];
                issue_op[l]   <= chosen[l][REPLAY];
            end
        end

        always_ff @(posedge clk) begin
            issue_set[l]    <= data_from_second ? second_set[l] : oldest_set[l];
            issue_lookup[l] <= data_from_second ? second_lookup[l] : oldest_lookup[l];
        end
    end

endmodule
