// ============================================================================
// atc_bank_slots.sv: waiting slots, owner flags and ready pulses
// ============================================================================

module atc_bank_slots
    import atc_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,

    // Commit of a lookup or replay to its slot
    input  logic                      commit_valid,
    input  logic                      commit_lookup,
    input  logic [NUM_SLOTS/4-1:0]    commit_group,
    input  logic [3:0]                commit_member,
    input  logic [7:0]                commit_set,
    input  logic                      commit_keep,
    input  logic                      commit_ready,
    input  logic                      commit_waits,
    input  logic                      commit_owner,
    input  logic [1:0]                commit_way,
    input  logic                      commit_ask_write,
    input  logic                      commit_ask_exec,

    // Fill outcome, and parked slots woken by a fill or an owner's release
    input  logic                      wake_valid,
    input  logic [1:0]                wake_link,
    input  logic [SLOTS_PER_LINK-1:0] wake_match,
    input  logic                      wake_error,
    input  logic                      owner_clear_valid,
    input  logic                      owner_filled_valid,
    input  logic                      owner_discard_valid,
    input  logic [5:0]                owner_slot,
    input  logic [1:0]                filled_way,

    // Filled owners released by a walk
    input  logic [NUM_SLOTS-1:0]      release_owners,
    input  logic [NUM_WAYS-1:0]       release_ways,

    // Replay grant and issue
    input  logic                      grant_valid,
    input  logic [1:0]                grant_link,
    input  logic                      replay_issue,
    input  logic [5:0]                replay_slot,

    // ATS request sent, one per link
    input  logic [NUM_LINKS-1:0]      ats_sent_valid,
    input  logic [NUM_LINKS-1:0][3:0] ats_sent_slot,

    // Walk start
    input  logic                      walk_start,
    input  logic [1:0]                walk_link,

    // State
    output logic [NUM_SLOTS-1:0]      slot_valid,
    output logic [NUM_SLOTS-1:0][7:0] slot_set,
    output logic [NUM_SLOTS-1:0]      slot_owner,
    output logic [NUM_SLOTS-1:0][1:0] slot_way,
    output logic [NUM_SLOTS-1:0]      slot_sent,
    output logic [NUM_SLOTS-1:0]      slot_stale,
    output logic [NUM_SLOTS-1:0]      slot_ask_write,
    output logic [NUM_SLOTS-1:0]      slot_ask_exec,
    output logic [NUM_SLOTS-1:0]      slot_granted,
    output logic [NUM_SLOTS-1:0]      slot_ready_error,
    output logic [NUM_SLOTS-1:0]      slot_filled,
    output logic [NUM_LINKS-1:0][SLOTS_PER_LINK-1:0][SLOTS_PER_LINK-1:0] age_pairs,

    // Ready pulses to the ingress
    output logic [NUM_LINKS-1:0]      crd_ready
);

    logic [NUM_SLOTS-1:0]      commit_hot;
    logic [NUM_SLOTS-1:0]      slot_ready;
    logic [NUM_SLOTS-1:0]      slot_announced;
    logic [NUM_SLOTS-1:0]      slot_waits;
    logic [NUM_SLOTS-1:0]      release_owners_q;
    logic [NUM_WAYS-1:0]       release_ways_q;
    logic [NUM_SLOTS-1:0]      release_pending;
    logic [NUM_SLOTS-1:0]      grant_pick;
    logic [NUM_SLOTS-1:0]      announce_pick;
    logic [NUM_LINKS-1:0]      announce_any;
    logic [SLOTS_PER_LINK-1:0] grant_candidates;
    logic [SLOTS_PER_LINK-1:0] grant_oldest;
    logic [SLOTS_PER_LINK-1:0][SLOTS_PER_LINK-1:0] grant_older;
    logic [SLOTS_PER_LINK-1:0][SLOTS_PER_LINK-1:0] grant_pairs;

    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_commit
        assign commit_hot[slot] = commit_group[slot / 4] && commit_member[slot % 4];
    end

    // ------------------------------------------------------------------------
    // Arrival order of each link's slots
    // ------------------------------------------------------------------------
    // One flop for each pair of slots of a link, set when the lower slot is
    // the older, and kept above the diagonal of age_pairs. A lookup that
    // takes a slot is younger than every other slot of its link, and a
    // replay keeps the age of its slot. The flops have no reset, because a
    // pair is written when the later of its two slots is taken, before any
    // search reads it. Each search selects its link's pairs first and
    // expands them after (atc_bank_age).
    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_age
        for (genvar low = 0; low < SLOTS_PER_LINK; low++) begin : g_low
            for (genvar high = 0; high < SLOTS_PER_LINK; high++) begin : g_high
                if (high > low) begin : g_pair
                    logic lower_older;

                    always_ff @(posedge clk) begin
                        if (commit_valid && commit_lookup && commit_hot[link*SLOTS_PER_LINK + high]) begin
                            lower_older <= 1'b1;
                        end else if (commit_valid && commit_lookup && commit_hot[link*SLOTS_PER_LINK + low]) begin
                            lower_older <= 1'b0;
                        end
                    end

                    assign age_pairs[link][low][high] = lower_older;
                end else begin : g_unused
                    assign age_pairs[link][low][high] = 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Grant: take the oldest announced ready slot of the link
    // ------------------------------------------------------------------------
    // Only announced slots are granted, so every ready pulse sent keeps a slot
    // for the grant that answers it.
    always_comb begin
        for (int index = 0; index < SLOTS_PER_LINK; index++) begin
            grant_candidates[index] = slot_ready[grant_link*SLOTS_PER_LINK + index]
                                   && slot_announced[grant_link*SLOTS_PER_LINK + index]
                                   && !slot_granted[grant_link*SLOTS_PER_LINK + index];
        end
    end

    assign grant_pairs = age_pairs[grant_link];

    atc_bank_age #(
        .WIDTH (SLOTS_PER_LINK)
    ) u_grant_age (
        .lower_older (grant_pairs),
        .older       (grant_older)
    );

    atc_bank_oldest #(
        .WIDTH (SLOTS_PER_LINK)
    ) u_grant_oldest (
        .request (grant_candidates),
        .older   (grant_older),
        .oldest  (grant_oldest)
    );

    always_comb begin
        grant_pick = '0;
        for (int index = 0; index < SLOTS_PER_LINK; index++) begin
            grant_pick[grant_link*SLOTS_PER_LINK + index] = grant_valid && grant_oldest[index];
        end
    end

    // ------------------------------------------------------------------------
    // Announce: one ready pulse per link each cycle
    // ------------------------------------------------------------------------
    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_announce
        logic [SLOTS_PER_LINK-1:0] pending;

        assign pending = slot_ready[link*SLOTS_PER_LINK +: SLOTS_PER_LINK]
                       & ~slot_announced[link*SLOTS_PER_LINK +: SLOTS_PER_LINK];
        atc_bank_lowest #(
            .WIDTH (SLOTS_PER_LINK)
        ) u_announce_lowest (
            .request (pending),
            .lowest  (announce_pick[link*SLOTS_PER_LINK +: SLOTS_PER_LINK])
        );

        assign announce_any[link] = |pending;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            crd_ready <= '0;
        end else begin
            crd_ready <= announce_any;
        end
    end

    // ------------------------------------------------------------------------
    // Walk release, one cycle late
    // ------------------------------------------------------------------------
    // A walk that releases a filled owner also clears its way, and that write
    // keeps every op to the set out for the next cycle, so the late release is
    // seen by the next read of the set. The filled owners of the walked set
    // and the ways that the walk cleared are registered and matched here. An
    // owner's way changes only by an op of its set, so it is the way that the
    // walk read.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_owners_q <= '0;
            release_ways_q   <= '0;
        end else begin
            release_owners_q <= release_owners;
            release_ways_q   <= release_ways;
        end
    end

    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_release
        assign release_pending[slot] = release_owners_q[slot] && release_ways_q[slot_way[slot]];
    end

    // ------------------------------------------------------------------------
    // Slot flags
    // ------------------------------------------------------------------------
    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
        localparam logic [1:0] LINK  = 2'(slot / SLOTS_PER_LINK);
        localparam logic [5:0] INDEX = 6'(slot);

        logic is_commit;
        logic is_wake;
        logic is_owner_done;
        logic is_owner_filled;
        logic is_reader;
        logic is_release;
        logic is_discard;
        logic is_issue;
        logic is_sent;
        logic is_stale;

        assign is_commit       = commit_valid && commit_hot[slot];
        assign is_wake         = wake_valid && (wake_link == LINK)
                              && wake_match[slot % SLOTS_PER_LINK]
                              && slot_valid[slot] && !slot_ready[slot];
        assign is_owner_done   = owner_clear_valid && (owner_slot == INDEX);
        assign is_owner_filled = owner_filled_valid && (owner_slot == INDEX);
        assign is_reader       = owner_filled_valid && (wake_link == LINK)
                              && wake_match[slot % SLOTS_PER_LINK]
                              && slot_valid[slot] && !slot_owner[slot] && !slot_ready_error[slot];
        assign is_release      = release_pending[slot];
        assign is_discard      = owner_discard_valid && (owner_slot == INDEX);
        assign is_issue        = replay_issue && (replay_slot == INDEX);
        assign is_sent         = ats_sent_valid[LINK] && (ats_sent_slot[LINK] == 4'(slot % SLOTS_PER_LINK));
        assign is_stale        = walk_start && (walk_link == LINK)
                              && slot_owner[slot] && slot_sent[slot] && !slot_filled[slot];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_valid[slot]       <= 1'b0;
                slot_set[slot]         <= '0;
                slot_ready[slot]       <= 1'b0;
                slot_ready_error[slot] <= 1'b0;
                slot_announced[slot]   <= 1'b0;
                slot_granted[slot]     <= 1'b0;
                slot_waits[slot]       <= 1'b0;
                slot_owner[slot]       <= 1'b0;
                slot_filled[slot]      <= 1'b0;
                slot_way[slot]         <= '0;
                slot_sent[slot]        <= 1'b0;
                slot_stale[slot]       <= 1'b0;
                slot_ask_write[slot]   <= 1'b0;
                slot_ask_exec[slot]    <= 1'b0;
            end else begin
                // A committed slot is free or in flight, so no other event
                // meets it in the same cycle
                if (is_commit) begin
                    slot_valid[slot]     <= commit_keep;
                    slot_set[slot]       <= commit_set;
                    slot_waits[slot]     <= commit_waits;
                    slot_way[slot]       <= commit_way;
                    slot_ask_write[slot] <= commit_ask_write;
                    slot_ask_exec[slot]  <= commit_ask_exec;
                end else if (is_reader) begin
                    slot_way[slot]       <= filled_way;
                end

                // Ready, announced and granted. A commit that parks the
                // slot ready replays it again without a wake.
                if (is_commit) begin
                    slot_ready[slot] <= commit_ready;
                end else if (is_issue) begin
                    slot_ready[slot] <= 1'b0;
                end else if (is_wake) begin
                    slot_ready[slot] <= 1'b1;
                end

                if (is_commit) begin
                    slot_ready_error[slot] <= 1'b0;
                end else if (is_wake) begin
                    slot_ready_error[slot] <= wake_error && slot_waits[slot];
                end

                if (is_commit || is_issue) begin
                    slot_announced[slot] <= 1'b0;
                end else if (announce_pick[slot]) begin
                    slot_announced[slot] <= 1'b1;
                end

                if (is_commit || is_issue) begin
                    slot_granted[slot] <= 1'b0;
                end else if (grant_pick[slot]) begin
                    slot_granted[slot] <= 1'b1;
                end

                // Ownership of the link's outstanding request for the set. A
                // stored fill leaves the owner in place, marked filled, until
                // its own replay has read the way or a walk clears the way.
                // Every other slot of the link parked in the set is marked
                // filled beside it, as a reader of the way, until its replay.
                if (is_commit) begin
                    slot_owner[slot] <= commit_owner;
                end else if (is_owner_done || is_release) begin
                    slot_owner[slot] <= 1'b0;
                end

                if (is_commit || is_owner_done || is_release) begin
                    slot_filled[slot] <= 1'b0;
                end else if (is_owner_filled || is_reader) begin
                    slot_filled[slot] <= 1'b1;
                end

                if (is_commit || is_discard || is_owner_done) begin
                    slot_sent[slot] <= 1'b0;
                end else if (is_sent) begin
                    slot_sent[slot] <= 1'b1;
                end

                // A discard in the cycle of a walk start wins, because the request
                // it puts back on the unsent list leaves after the walk began
                if (is_commit || is_discard || is_owner_done || is_owner_filled) begin
                    slot_stale[slot] <= 1'b0;
                end else if (is_stale) begin
                    slot_stale[slot] <= 1'b1;
                end
            end
        end
    end

endmodule
