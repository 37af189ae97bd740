// ============================================================================
// atc_bank_compare.sv: array read, tag compare and compare register
// ============================================================================

module atc_bank_compare
    import atc_pkg::*;
(
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                test_enable,

    // Issue
    input  logic                                issue_lookup,
    input  logic                                issue_fill,
    input  logic                                issue_replay,
    input  logic                                issue_walk,
    input  logic                                issue_responder,
    input  logic [7:0]                          issue_set,
    input  logic [1:0]                          lookup_link,
    input  logic [LOOKUP_W-1:0]                 lookup_data,
    input  logic [1:0]                          fill_link,
    input  logic [ATSCPL_W-1:0]                 fill_data,
    input  logic                                replay_error,
    input  logic [5:0]                          replay_slot,
    input  logic [SLOTS_PER_LINK-1:0]           replay_older,
    input  logic                                walk_last,

    // Arrays
    input  logic [1:0][127:0]                   tag_read,
    input  logic [NUM_WAYS-1:0][XL_W-1:0]       xlat_read,
    input  logic [LOOKUP_W-1:0]                 wait_read,

    // Slot table
    input  logic [NUM_SLOTS-1:0]                slot_valid,
    input  logic [NUM_SLOTS-1:0][7:0]           slot_set,
    input  logic [NUM_SLOTS-1:0]                slot_owner,
    input  logic [NUM_SLOTS-1:0][1:0]           slot_way,
    input  logic [NUM_SLOTS-1:0]                slot_filled,
    input  logic [NUM_SLOTS-1:0]                slot_sent,
    input  logic [NUM_SLOTS-1:0]                slot_stale,
    input  logic [NUM_SLOTS-1:0]                slot_ask_write,
    input  logic [NUM_SLOTS-1:0]                slot_ask_exec,

    // Requests that leave on atsreq in any cycle
    input  logic [NUM_LINKS-1:0]                ats_sent_valid,
    input  logic [NUM_LINKS-1:0][3:0]           ats_sent_slot,

    // Read stage
    output logic                                s1_valid,
    output logic [7:0]                          s1_set,
    output logic                                s1_responder,

    // Compare register
    output logic                                s2_valid,
    output logic                                s2_lookup,
    output logic                                s2_replay,
    output logic                                s2_error_replay,
    output logic                                s2_own_filled,
    output logic                                s2_own_reader,
    output logic                                s2_fill,
    output logic                                s2_walk,
    output logic                                s2_walk_last,
    output logic                                s2_responder,
    output logic [1:0]                          s2_link,
    output logic [7:0]                          s2_set,
    output logic [NUM_SLOTS/4-1:0]              s2_commit_group,
    output logic [3:0]                          s2_commit_member,
    output logic [1:0]                          s2_own_way,
    output logic [1:0]                          s2_owner_way,
    output logic                                s2_owner_filled,
    output logic                                s2_owner_sent,
    output logic                                s2_owner_stale,
    output logic                                s2_owner_ask_write,
    output logic                                s2_owner_ask_exec,
    output logic [3:0]                          s2_alloc,
    output logic [ATSCPL_W-1:0]                 s2_payload,
    output logic [NUM_WAYS-1:0][TAG_W-1:0]      s2_tag,
    output logic [NUM_WAYS-1:0][XL_CODE_W-1:0]  s2_xlat,
    output logic [NUM_WAYS-1:0][XL_CHECK_W-1:0] s2_syndrome,
    output logic [NUM_WAYS-1:0]                 s2_parity_error,
    output logic [NUM_WAYS-1:0]                 s2_state_valid,
    output logic [NUM_WAYS-1:0]                 s2_owned,
    output logic [NUM_WAYS-1:0]                 s2_pending,
    output logic [NUM_SLOTS-1:0]                s2_owner_here,
    output logic [NUM_WAYS-1:0]                 s2_hit_way,
    output logic                                s2_hit_owned,
    output logic [NUM_WAYS-1:0]                 s2_double_error,
    output logic [NUM_WAYS-1:0]                 s2_upgrade,
    output logic [NUM_WAYS-1:0]                 s2_clean_way,
    output logic                                s2_link_owns,
    output logic                                s2_older_waits,
    output logic                                s2_fill_key_match,
    output logic [SLOTS_PER_LINK-1:0]           s2_owner_match,
    output logic [SLOTS_PER_LINK-1:0]           s2_slot_match
);

    // ------------------------------------------------------------------------
    // Read stage register
    // ------------------------------------------------------------------------
    logic                 s1_lookup;
    logic                 s1_replay;
    logic                 s1_error_replay;
    logic                 s1_fill;
    logic                 s1_walk;
    logic                 s1_walk_last;
    logic [1:0]           s1_link;
    logic [NUM_SLOTS-1:0] s1_slot_hot;
    logic [SLOTS_PER_LINK-1:0] s1_older;
    logic [LOOKUP_W-1:0]  s1_lookup_data;
    logic [ATSCPL_W-1:0]  s1_fill_data;
    logic                 s1_lookup_clk;
    logic                 s1_fill_clk;
    logic                 issue_any;

    assign issue_any = issue_lookup || issue_fill || issue_replay || issue_walk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid        <= 1'b0;
            s1_lookup       <= 1'b0;
            s1_replay       <= 1'b0;
            s1_error_replay <= 1'b0;
            s1_fill         <= 1'b0;
            s1_walk         <= 1'b0;
            s1_walk_last    <= 1'b0;
            s1_responder    <= 1'b0;
            s1_link         <= '0;
            s1_set          <= '0;
            s1_slot_hot     <= '0;
            s1_older        <= '0;
        end else begin
            s1_valid        <= issue_any;
            s1_lookup       <= issue_lookup;
            s1_replay       <= issue_replay && !replay_error;
            s1_error_replay <= issue_replay && replay_error;
            s1_fill         <= issue_fill;
            s1_walk         <= issue_walk;
            s1_walk_last    <= issue_walk && walk_last;
            s1_responder    <= issue_responder;
            s1_set          <= issue_set;
            s1_slot_hot     <= NUM_SLOTS'(1) << replay_slot;
            s1_older        <= issue_lookup ? '1 : replay_older;
            if (issue_lookup) begin
                s1_link <= lookup_link;
            end else if (issue_replay) begin
                s1_link <= replay_slot[5:4];
            end else begin
                s1_link <= fill_link;
            end
        end
    end

    // A lookup and a completion have payload registers of their own, so that
    // the choice between them is made by the registered op kind in the read
    // stage and not by the issue decision
    atc_clock_gate u_s1_lookup_gate (
        .clk         (clk),
        .enable      (issue_lookup),
        .test_enable (test_enable),
        .gated_clk   (s1_lookup_clk)
    );

    always_ff @(posedge s1_lookup_clk) begin
        s1_lookup_data <= lookup_data;
    end

    atc_clock_gate u_s1_fill_gate (
        .clk         (clk),
        .enable      (issue_fill),
        .test_enable (test_enable),
        .gated_clk   (s1_fill_clk)
    );

    always_ff @(posedge s1_fill_clk) begin
        s1_fill_data <= fill_data;
    end

    // ------------------------------------------------------------------------
    // Lookup under compare: a replay's own, or a fill owner's, comes from
    // the waiting file
    // ------------------------------------------------------------------------
    logic                    s1_from_wait;
    logic [LOOKUP_W-1:0]     compare_lookup;
    logic [TAG_FIELDS_W-1:0] compare_fields;
    logic                    compare_write;
    logic                    compare_exec;

    assign s1_from_wait   = s1_replay || s1_error_replay || s1_fill;
    assign compare_lookup = s1_from_wait ? wait_read : s1_lookup_data;
    assign compare_fields = tag_fields(lookup_key(s1_link, compare_lookup));
    assign compare_write  = compare_lookup[LK_WRITE];
    assign compare_exec   = compare_lookup[LK_EXEC];

    // A completion must answer its owner's own request
    logic fill_key_match;

    assign fill_key_match = (lookup_key(s1_link, wait_read) == completion_key(s1_link, s1_fill_data));

    // ------------------------------------------------------------------------
    // Ways
    // ------------------------------------------------------------------------
    localparam logic [5:0] ASK_WRITE_POSITION = ecc_position(XL_ASK_WRITE);
    localparam logic [5:0] ASK_EXEC_POSITION  = ecc_position(XL_ASK_EXEC);

    logic [NUM_WAYS-1:0][TAG_W-1:0]      way_tag;
    logic [NUM_WAYS-1:0][XL_CODE_W-1:0]  way_xlat;
    logic [NUM_WAYS-1:0][XL_CHECK_W-1:0] way_syndrome;
    logic [NUM_WAYS-1:0]                 way_key_equal;
    logic [NUM_WAYS-1:0]                 way_parity_error;
    logic [NUM_WAYS-1:0]                 way_state_valid;
    logic [NUM_WAYS-1:0]                 way_owned;
    logic [NUM_WAYS-1:0]                 way_pending;
    logic [NUM_WAYS-1:0]                 way_double_error;
    logic [NUM_WAYS-1:0]                 way_upgrade;
    logic [NUM_WAYS-1:0]                 way_clean;
    logic [NUM_WAYS-1:0]                 usable;
    logic [NUM_WAYS-1:0]                 valid_hits;
    logic [NUM_WAYS-1:0]                 hit_way;
    logic                                hit_owned;

    for (genvar way = 0; way < NUM_WAYS; way++) begin : g_way
        logic ask_write;
        logic ask_exec;

        assign way_tag[way]  = tag_read[way / 2][(way % 2) * TAG_W +: TAG_W];
        assign way_xlat[way] = xlat_read[way][XL_CODE_W-1:0];

        atc_bank_tag_compare u_tag_compare (
            .tag          (way_tag[way][TAG_PARITY:0]),
            .fields       (compare_fields),
            .key_equal    (way_key_equal[way]),
            .parity_error (way_parity_error[way]),
            .state_valid  (way_state_valid[way])
        );

        atc_bank_ecc_syndrome u_syndrome (
            .code     (way_xlat[way]),
            .syndrome (way_syndrome[way])
        );

        // Uncorrectable translation
        assign way_double_error[way] = (!way_syndrome[way][6] && (way_syndrome[way][5:0] != 6'd0))
                                    || (way_syndrome[way][6] && (way_syndrome[way][5:0] > 6'd53));

        // Rights that were not asked for, with a single-bit error corrected
        assign ask_write = way_xlat[way][XL_ASK_WRITE]
                         ^ (way_syndrome[way][6] && (way_syndrome[way][5:0] == ASK_WRITE_POSITION));
        assign ask_exec  = way_xlat[way][XL_ASK_EXEC]
                         ^ (way_syndrome[way][6] && (way_syndrome[way][5:0] == ASK_EXEC_POSITION));

        assign way_upgrade[way] = (compare_write && !ask_write) || (compare_exec && !ask_exec);

        // A hit on this way would need neither correction nor a new request
        assign way_clean[way] = (way_syndrome[way] == '0) && !way_upgrade[way];
    end

    // ------------------------------------------------------------------------
    // Way match
    // ------------------------------------------------------------------------
    assign usable     = way_key_equal & ~way_parity_error;
    assign valid_hits = usable & way_state_valid & ~way_pending;
    assign hit_owned  = |(usable & way_pending);

    assign hit_way[0] = valid_hits[0];
    assign hit_way[1] = valid_hits[1] && !valid_hits[0];
    assign hit_way[2] = valid_hits[2] && !(|valid_hits[1:0]);
    assign hit_way[3] = valid_hits[3] && !(|valid_hits[2:0]);

    // ------------------------------------------------------------------------
    // Slot table queries for the set under read
    // ------------------------------------------------------------------------
    logic [NUM_SLOTS-1:0]      slot_here;
    logic [NUM_SLOTS-1:0]      owner_here;
    logic [NUM_SLOTS-1:0]      reader_here;
    logic [NUM_SLOTS-1:0]      replay_self;
    logic [SLOTS_PER_LINK-1:0] link_here;
    logic [SLOTS_PER_LINK-1:0] link_owner;
    logic [SLOTS_PER_LINK-1:0] link_holder;
    logic [SLOTS_PER_LINK-1:0] link_free;
    logic [SLOTS_PER_LINK-1:0] link_free_lowest;
    logic [SLOTS_PER_LINK-1:0] s2_claim;
    logic [3:0]                alloc;
    logic [NUM_SLOTS-1:0]      commit_hot;
    logic [NUM_SLOTS/4-1:0]    commit_group;
    logic [3:0]                commit_member;

    // A replay leaves its own slot out of the readers and out of the link's
    // holders, so the last reader of a way sees the way free
    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_here
        assign replay_self[slot] = s1_replay && s1_slot_hot[slot];
        assign slot_here[slot]   = slot_valid[slot] && (slot_set[slot] == s1_set);
        assign owner_here[slot]  = slot_here[slot] && slot_owner[slot];
        assign reader_here[slot] = slot_here[slot] && !slot_owner[slot] && slot_filled[slot]
                                && !replay_self[slot];
    end

    // An owned way is pending until its fill, then filled until the owner's
    // own replay reads it. Its readers hold it after that until they replay.
    // All are kept from victim choice, and only a pending one is matched as
    // pending.
    for (genvar way = 0; way < NUM_WAYS; way++) begin : g_owned
        logic [NUM_SLOTS-1:0] owns_way;
        logic [NUM_SLOTS-1:0] awaits_way;

        for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
            assign owns_way[slot]   = (owner_here[slot] || reader_here[slot]) && (slot_way[slot] == 2'(way));
            assign awaits_way[slot] = owner_here[slot] && !slot_filled[slot] && (slot_way[slot] == 2'(way));
        end

        assign way_owned[way]   = |owns_way;
        assign way_pending[way] = |awaits_way;
    end

    // A replay of the filled owner or of a reader of its set lets the way go
    logic own_filled;
    logic own_reader;

    assign own_filled = |(replay_self & slot_owner & slot_filled);
    assign own_reader = |(replay_self & ~slot_owner & slot_filled);

    // The way of the replaying slot, and the way and flags of the link's
    // owner in the set, for the compare register. No other op of the set
    // commits to a slot between this stage and the next (specification
    // section 7), so these slots change there only when a request leaves on
    // atsreq, which sets the owner's sent flag and is taken in here as the
    // slot table takes it. A walk that starts now is not taken in, because
    // stale is read by fills only, and a fill in this stage left the fill
    // queue ahead of the walk. A link has at most one owner in a set
    // (protocol model invariant "at most one owner per link and set").
    logic [1:0] own_way;
    logic [1:0] owner_way;
    logic       owner_filled;
    logic       owner_sent;
    logic       owner_stale;
    logic       owner_ask_write;
    logic       owner_ask_exec;
    logic       owner_sent_now;

    always_comb begin
        own_way         = '0;
        owner_way       = '0;
        owner_filled    = 1'b0;
        owner_sent      = 1'b0;
        owner_stale     = 1'b0;
        owner_ask_write = 1'b0;
        owner_ask_exec  = 1'b0;
        for (int slot = 0; slot < NUM_SLOTS; slot++) begin
            own_way = own_way | (s1_slot_hot[slot] ? slot_way[slot] : 2'd0);
        end
        for (int index = 0; index < SLOTS_PER_LINK; index++) begin
            owner_way       = owner_way
                            | (link_owner[index] ? slot_way[s1_link*SLOTS_PER_LINK + index] : 2'd0);
            owner_filled    = owner_filled    | (link_owner[index] && slot_filled[s1_link*SLOTS_PER_LINK + index]);
            owner_sent      = owner_sent      | (link_owner[index] && slot_sent[s1_link*SLOTS_PER_LINK + index]);
            owner_stale     = owner_stale     | (link_owner[index] && slot_stale[s1_link*SLOTS_PER_LINK + index]);
            owner_ask_write = owner_ask_write | (link_owner[index] && slot_ask_write[s1_link*SLOTS_PER_LINK + index]);
            owner_ask_exec  = owner_ask_exec  | (link_owner[index] && slot_ask_exec[s1_link*SLOTS_PER_LINK + index]);
        end
    end

    assign owner_sent_now = owner_sent
                         || (ats_sent_valid[s1_link] && link_owner[ats_sent_slot[s1_link]]);

    always_comb begin
        for (int index = 0; index < SLOTS_PER_LINK; index++) begin
            link_here[index]   = slot_here[s1_link*SLOTS_PER_LINK + index];
            link_owner[index]  = owner_here[s1_link*SLOTS_PER_LINK + index];
            link_holder[index] = (owner_here[s1_link*SLOTS_PER_LINK + index]
                               || reader_here[s1_link*SLOTS_PER_LINK + index])
                              && !replay_self[s1_link*SLOTS_PER_LINK + index];
        end
    end

    // The slots of the link older than the op are registered at issue: all
    // of them for a lookup, and those older than its own slot for a replay.
    // A miss takes a way only when none of them waits in the set.

    // A lookup in the compare register has a slot claimed but not yet marked
    always_comb begin
        s2_claim = '0;
        s2_claim[s2_alloc] = s2_valid && s2_lookup && (s2_link == s1_link);
    end

    always_comb begin
        for (int index = 0; index < SLOTS_PER_LINK; index++) begin
            link_free[index] = !slot_valid[s1_link*SLOTS_PER_LINK + index] && !s2_claim[index];
        end
    end

    atc_bank_lowest #(
        .WIDTH (SLOTS_PER_LINK)
    ) u_free_lowest (
        .request (link_free),
        .lowest  (link_free_lowest)
    );

    atc_bank_encode #(
        .WIDTH   (SLOTS_PER_LINK),
        .INDEX_W (4)
    ) u_alloc_encode (
        .onehot (link_free_lowest),
        .index  (alloc)
    );

    // Slot that the op commits to, as a one-hot group of four slots and a
    // one-hot member of the group, so that the slot table needs no decode
    // behind the compare register
    assign commit_hot = s1_lookup ? (NUM_SLOTS'(link_free_lowest) << (s1_link * SLOTS_PER_LINK))
                                  : s1_slot_hot;

    always_comb begin
        commit_member = '0;
        for (int group = 0; group < NUM_SLOTS / 4; group++) begin
            commit_group[group] = |commit_hot[group*4 +: 4];
            commit_member       = commit_member | commit_hot[group*4 +: 4];
        end
    end

    // ------------------------------------------------------------------------
    // Compare register
    // ------------------------------------------------------------------------
    logic s2_data_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid          <= 1'b0;
            s2_lookup         <= 1'b0;
            s2_replay         <= 1'b0;
            s2_error_replay   <= 1'b0;
            s2_fill           <= 1'b0;
            s2_walk           <= 1'b0;
            s2_walk_last      <= 1'b0;
            s2_responder      <= 1'b0;
            s2_link           <= '0;
            s2_set            <= '0;
            s2_commit_group   <= '0;
            s2_commit_member  <= '0;
            s2_own_way        <= '0;
            s2_owner_way      <= '0;
            s2_owner_filled   <= 1'b0;
            s2_owner_sent     <= 1'b0;
            s2_owner_stale    <= 1'b0;
            s2_owner_ask_write <= 1'b0;
            s2_owner_ask_exec <= 1'b0;
            s2_alloc          <= '0;
            s2_parity_error   <= '0;
            s2_state_valid    <= '0;
            s2_owned          <= '0;
            s2_pending        <= '0;
            s2_owner_here     <= '0;
            s2_own_filled     <= 1'b0;
            s2_own_reader     <= 1'b0;
            s2_hit_way        <= '0;
            s2_hit_owned      <= 1'b0;
            s2_double_error   <= '0;
            s2_upgrade        <= '0;
            s2_clean_way      <= '0;
            s2_link_owns      <= 1'b0;
            s2_older_waits    <= 1'b0;
            s2_fill_key_match <= 1'b0;
            s2_owner_match    <= '0;
            s2_slot_match     <= '0;
        end else begin
            s2_valid          <= s1_valid;
            s2_lookup         <= s1_valid && s1_lookup;
            s2_replay         <= s1_valid && s1_replay;
            s2_error_replay   <= s1_valid && s1_error_replay;
            s2_fill           <= s1_valid && s1_fill;
            s2_walk           <= s1_valid && s1_walk;
            s2_walk_last      <= s1_valid && s1_walk_last;
            s2_responder      <= s1_valid && s1_responder;
            s2_link           <= s1_link;
            s2_set            <= s1_set;
            s2_commit_group   <= commit_group;
            s2_commit_member  <= commit_member;
            s2_own_way        <= own_way;
            s2_owner_way      <= owner_way;
            s2_owner_filled   <= owner_filled;
            s2_owner_sent     <= owner_sent_now;
            s2_owner_stale    <= owner_stale;
            s2_owner_ask_write <= owner_ask_write;
            s2_owner_ask_exec <= owner_ask_exec;
            s2_alloc          <= alloc;
            s2_parity_error   <= way_parity_error;
            s2_state_valid    <= way_state_valid;
            s2_owned          <= way_owned;
            s2_pending        <= way_pending;
            s2_owner_here     <= owner_here;
            s2_own_filled     <= s1_valid && own_filled;
            s2_own_reader     <= s1_valid && own_reader;
            s2_hit_way        <= hit_way;
            s2_hit_owned      <= hit_owned;
            s2_double_error   <= way_double_error;
            s2_upgrade        <= way_upgrade;
            s2_clean_way      <= way_clean;
            s2_link_owns      <= |link_holder;
            s2_older_waits    <= |(link_here & s1_older);
            s2_fill_key_match <= fill_key_match;
            s2_owner_match    <= link_owner;
            s2_slot_match     <= link_here;
        end
    end

    atc_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (test_enable),
        .gated_clk   (s2_data_clk)
    );

    always_ff @(posedge s2_data_clk) begin
        s2_payload  <= (s1_replay || s1_error_replay) ? ATSCPL_W'(wait_read)
                     : s1_fill                       ? s1_fill_data
                                                     : ATSCPL_W'(s1_lookup_data);
        s2_tag      <= way_tag;
        s2_xlat     <= way_xlat;
        s2_syndrome <= way_syndrome;
    end

endmodule
