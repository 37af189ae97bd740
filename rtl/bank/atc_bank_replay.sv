// ============================================================================
// atc_bank_replay.sv: replay candidate from the granted slots
// ============================================================================

module atc_bank_replay
    import atc_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic [NUM_SLOTS-1:0]      slot_granted,
    input  logic [NUM_SLOTS-1:0]      slot_ready_error,
    input  logic [NUM_SLOTS-1:0][7:0] slot_set,
    input  logic [NUM_LINKS-1:0][SLOTS_PER_LINK-1:0][SLOTS_PER_LINK-1:0] age_pairs,
    input  logic                      replay_issue,
    output logic                      replay_valid,
    output logic                      replay_error,
    output logic [5:0]                replay_slot,
    output logic [7:0]                replay_set,
    output logic [SLOTS_PER_LINK-1:0] replay_older
);

    // ------------------------------------------------------------------------
    // Link choice, one cycle ahead
    // ------------------------------------------------------------------------
    // The link whose slots are searched is chosen in rotation and registered,
    // so that a cycle holds a 16-slot search only. A link chosen on stale
    // flags may show no granted slot, and the search then waits a cycle.
    logic [NUM_LINKS-1:0] link_any;
    logic [1:0]           pointer;
    logic [1:0]           chosen_link;
    logic [1:0]           link;

    for (genvar link_index = 0; link_index < NUM_LINKS; link_index++) begin : g_any
        assign link_any[link_index] = |slot_granted[link_index*SLOTS_PER_LINK +: SLOTS_PER_LINK];
    end

    // The nearest link at or after the pointer wins
    always_comb begin
        chosen_link = pointer;
        for (int offset = NUM_LINKS - 1; offset >= 0; offset--) begin
            if (link_any[2'(pointer + 2'(offset))]) begin
                chosen_link = 2'(pointer + 2'(offset));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link <= '0;
        end else begin
            link <= chosen_link;
        end
    end

    // ------------------------------------------------------------------------
    // Oldest granted slot of the chosen link
    // ------------------------------------------------------------------------
    logic [SLOTS_PER_LINK-1:0]      granted;
    logic [SLOTS_PER_LINK-1:0]      pick;
    logic [3:0]                     pick_index;
    logic [7:0]                     pick_set;
    logic                           pick_error;
    logic [SLOTS_PER_LINK-1:0][7:0] link_set;
    logic [SLOTS_PER_LINK-1:0]      link_error;
    logic [SLOTS_PER_LINK-1:0][SLOTS_PER_LINK-1:0] link_older;
    logic [SLOTS_PER_LINK-1:0]      pick_older;

    always_comb begin
        for (int index = 0; index < SLOTS_PER_LINK; index++) begin
            granted[index]    = slot_granted[link*SLOTS_PER_LINK + index];
            link_set[index]   = slot_set[link*SLOTS_PER_LINK + index];
            link_error[index] = slot_ready_error[link*SLOTS_PER_LINK + index];
        end
    end

    atc_bank_age #(
        .WIDTH (SLOTS_PER_LINK)
    ) u_age (
        .lower_older (age_pairs[link]),
        .older       (link_older)
    );

    atc_bank_oldest #(
        .WIDTH (SLOTS_PER_LINK)
    ) u_oldest (
        .request (granted),
        .older   (link_older),
        .oldest  (pick)
    );

    atc_bank_encode #(
        .WIDTH   (SLOTS_PER_LINK),
        .INDEX_W (4)
    ) u_encode (
        .onehot (pick),
        .index  (pick_index)
    );

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_set
        logic [SLOTS_PER_LINK-1:0] members;

        for (genvar index = 0; index < SLOTS_PER_LINK; index++) begin : g_slot
            assign members[index] = pick[index] && link_set[index][bit_index];
        end

        assign pick_set[bit_index] = |members;
    end

    assign pick_error   = |(pick & link_error);

    // Slots of the link older than the candidate, for the deferral at the
    // compare stage. A slot taken after the load may read as older until the
    // next load, which can only defer a miss once more.
    always_comb begin
        pick_older = '0;
        for (int index = 0; index < SLOTS_PER_LINK; index++) begin
            pick_older = pick_older | (pick[index] ? link_older[index] : '0);
        end
    end

    // ------------------------------------------------------------------------
    // Candidate register
    // ------------------------------------------------------------------------
    // The register reloads only once empty. By then the issued slot has left
    // the granted set, so the search needs no exclusion, and the late issue
    // decision reaches the valid flag alone.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer      <= '0;
            replay_valid <= 1'b0;
            replay_error <= 1'b0;
            replay_slot  <= '0;
            replay_set   <= '0;
            replay_older <= '0;
        end else if (!replay_valid) begin
            replay_valid <= |granted;
            replay_error <= pick_error;
            replay_slot  <= {link, pick_index};
            replay_set   <= pick_set;
            replay_older <= pick_older;
            if (|granted) begin
                pointer <= link + 2'd1;
            end
        end else if (replay_issue) begin
            replay_valid <= 1'b0;
        end
    end

endmodule
