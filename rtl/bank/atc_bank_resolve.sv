// ============================================================================
// atc_bank_resolve.sv: outcome of each op at the compare register
// ============================================================================

module atc_bank_resolve
    import atc_pkg::*;
(
    input  logic                                clk,
    input  logic                                rst_n,

    // Compare register
    input  logic                                s2_valid,
    input  logic                                s2_lookup,
    input  logic                                s2_replay,
    input  logic                                s2_error_replay,
    input  logic                                s2_own_filled,
    input  logic                                s2_own_reader,
    input  logic                                s2_fill,
    input  logic                                s2_walk,
    input  logic                                s2_walk_last,
    input  logic                                s2_responder,
    input  logic [1:0]                          s2_link,
    input  logic [7:0]                          s2_set,
    input  logic [1:0]                          s2_own_way,
    input  logic [1:0]                          s2_owner_way,
    input  logic                                s2_owner_filled,
    input  logic                                s2_owner_sent,
    input  logic                                s2_owner_stale,
    input  logic                                s2_owner_ask_write,
    input  logic                                s2_owner_ask_exec,
    input  logic [3:0]                          s2_alloc,
    input  logic [ATSCPL_W-1:0]                 s2_payload,
    input  logic [NUM_WAYS-1:0][TAG_W-1:0]      s2_tag,
    input  logic [NUM_WAYS-1:0][XL_CODE_W-1:0]  s2_xlat,
    input  logic [NUM_WAYS-1:0][XL_CHECK_W-1:0] s2_syndrome,
    input  logic [NUM_WAYS-1:0]                 s2_parity_error,
    input  logic [NUM_WAYS-1:0]                 s2_state_valid,
    input  logic [NUM_WAYS-1:0]                 s2_owned,
    input  logic [NUM_WAYS-1:0]                 s2_pending,
    input  logic [NUM_SLOTS-1:0]                s2_owner_here,
    input  logic [NUM_WAYS-1:0]                 s2_hit_way,
    input  logic                                s2_hit_owned,
    input  logic [NUM_WAYS-1:0]                 s2_double_error,
    input  logic [NUM_WAYS-1:0]                 s2_upgrade,
    input  logic [NUM_WAYS-1:0]                 s2_clean_way,
    input  logic                                s2_link_owns,
    input  logic                                s2_older_waits,
    input  logic [SLOTS_PER_LINK-1:0]           s2_owner_match,
    input  logic                                s2_fill_key_match,

    // Owner flags
    input  logic [NUM_SLOTS-1:0]                slot_filled,

    // Invalidation under walk
    input  logic [1:0]                          walk_link,
    input  logic [7:0]                          walk_function,
    input  logic                                walk_pasid_valid,
    input  logic [19:0]                         walk_pasid,
    input  logic                                walk_global,
    input  logic [35:0]                         walk_page,
    input  logic [35:0]                         walk_page_mask,

    // Error injection
    input  logic                                inject_valid,
    input  logic                                inject_tag,
    input  logic [1:0]                          inject_count,

    // Interlock
    output logic                                may_write,

    // Response
    output logic                                response_valid,
    output logic [1:0]                          response_kind,
    output logic [XREQ_W-1:0]                   response_data,
    output logic                                release_valid,
    output logic                                park_credit,
    output logic                                refund,

    // Slot table
    output logic                                commit_valid,
    output logic                                commit_lookup,
    output logic                                commit_keep,
    output logic                                commit_ready,
    output logic                                commit_waits,
    output logic                                commit_owner,
    output logic [1:0]                          commit_way,
    output logic                                commit_ask_write,
    output logic                                commit_ask_exec,
    output logic                                wake_valid,
    output logic                                wake_error,
    output logic                                owner_clear_valid,
    output logic                                owner_filled_valid,
    output logic                                owner_discard_valid,
    output logic [5:0]                          owner_slot,
    output logic [1:0]                          owner_way,
    output logic [NUM_SLOTS-1:0]                release_owners,
    output logic [NUM_WAYS-1:0]                 release_ways,

    // Waiting file write
    output logic                                wait_write,
    output logic [5:0]                          wait_write_slot,
    output logic [WAIT_W-1:0]                   wait_write_data,

    // Array write
    output logic                                write_valid,
    output logic [1:0]                          write_tag,
    output logic [NUM_WAYS-1:0]                 write_tag_new,
    output logic [NUM_WAYS-1:0]                 write_tag_zero,
    output logic [TAG_W-1:0]                    write_new_tag,
    output logic [NUM_WAYS-1:0]                 write_xlat,
    output logic [XL_W-1:0]                     write_xlat_data,

    // Events
    output logic                                event_corrected,
    output logic [2:0]                          event_uncorrectable,
    output logic [2:0]                          event_parity,
    output logic                                event_drop,
    output logic                                walk_last_done
);

    // ------------------------------------------------------------------------
    // Lookup and replay: way match
    // ------------------------------------------------------------------------
    logic                lookup_op;
    logic [LOOKUP_W-1:0] lookup;
    logic                lookup_write;
    logic                lookup_exec;
    logic                hit_any;
    logic [NUM_WAYS-1:0] stray_error;
    logic                double_error;
    logic                upgrade;
    logic                clean;

    assign lookup_op    = s2_lookup || s2_replay;
    assign lookup       = s2_payload[LOOKUP_W-1:0];
    assign lookup_write = lookup[LK_WRITE];
    assign lookup_exec  = lookup[LK_EXEC];

    assign hit_any      = |s2_hit_way;
    assign stray_error  = s2_parity_error & ~s2_owned;
    assign double_error = |(s2_hit_way & s2_double_error);
    assign upgrade      = |(s2_hit_way & s2_upgrade);

    // ------------------------------------------------------------------------
    // Interlock: only a clean hit leaves the set and the slots untouched
    // ------------------------------------------------------------------------
    assign clean     = lookup_op && !s2_own_filled && !s2_own_reader && !s2_hit_owned
                    && |(s2_hit_way & s2_clean_way) && !(|stray_error);
    assign may_write = s2_valid && !s2_error_replay && !clean;

    // ------------------------------------------------------------------------
    // Translation of the hit way
    // ------------------------------------------------------------------------
    logic [XL_CODE_W-1:0]  selected_xlat;
    logic [XL_CHECK_W-1:0] selected_syndrome;
    logic [XL_DATA_W-1:0]  translation;
    logic                  single_error;

    always_comb begin
        selected_xlat     = '0;
        selected_syndrome = '0;
        for (int way = 0; way < NUM_WAYS; way++) begin
            selected_xlat     = selected_xlat | (s2_hit_way[way] ? s2_xlat[way] : '0);
            selected_syndrome = selected_syndrome | (s2_hit_way[way] ? s2_syndrome[way] : '0);
        end
    end

    // The uncorrectable flag comes from the read stage, ahead of the data
    atc_bank_ecc_correct u_correct (
        .data         (selected_xlat[XL_DATA_W-1:0]),
        .syndrome     (selected_syndrome),
        .corrected    (translation),
        .single_error (single_error)
    );

    // ------------------------------------------------------------------------
    // Lookup and replay: outcome
    // ------------------------------------------------------------------------
    logic                hit;
    logic                lost_way;
    logic                upgrade_miss;
    logic                miss;
    logic                become_owner;
    logic                defer;
    logic                park;
    logic                reuse_hit;
    logic [NUM_WAYS-1:0] victim;
    logic                victim_from_pointer;
    logic                own_way_hit;
    logic [NUM_WAYS-1:0] own_way;
    logic [NUM_WAYS-1:0] new_owner_way;
    logic [1:0]          new_owner_index;
    logic [1:0]          pointer;

    // A filled way is hit like a valid one. Only its owner may invalidate or
    // take it over, so a lookup of another slot that finds it uncorrectable
    // leaves it alone and parks behind the owner.
    assign own_way_hit  = |(s2_hit_way & s2_owned);

    assign hit          = lookup_op && !s2_hit_owned && hit_any && !double_error && !upgrade;
    assign lost_way     = lookup_op && !s2_hit_owned && hit_any && double_error && !own_way_hit;
    assign upgrade_miss = lookup_op && !s2_hit_owned && hit_any && !double_error && upgrade;
    assign miss         = lookup_op && !s2_hit_owned && !hit;
    assign park         = lookup_op && !hit;

    // The filled owner's own replay that does not hit makes its way pending
    // again, for an upgrade or after an error, and stays the owner. Any other
    // miss takes a way only as the oldest lookup of its link waiting in the
    // set, and otherwise parks ready to replay behind the older ones.
    assign become_owner = miss && (s2_own_filled || (!s2_link_owns && !s2_older_waits));
    assign defer        = miss && !s2_own_filled && !s2_link_owns && s2_older_waits;

    atc_bank_victim u_victim (
        .parity_error (s2_parity_error),
        .state_valid  (s2_state_valid),
        .owned        (s2_owned),
        .pointer      (pointer),
        .victim       (victim),
        .from_pointer (victim_from_pointer)
    );

    // An upgrade or an uncorrectable hit takes over its own way, so that a key
    // is never held in two ways
    assign reuse_hit     = hit_any && (double_error || upgrade);
    assign new_owner_way = s2_own_filled ? own_way    :
                           reuse_hit     ? s2_hit_way :
                                           victim;

    always_comb begin
        own_way = '0;
        own_way[s2_own_way] = 1'b1;
    end

    atc_bank_encode #(
        .WIDTH   (NUM_WAYS),
        .INDEX_W (2)
    ) u_owner_way_encode (
        .onehot (new_owner_way),
        .index  (new_owner_index)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer <= '0;
        end else if (become_owner && !reuse_hit && !s2_own_filled && victim_from_pointer) begin
            pointer <= new_owner_index + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Fill: owner of the link in the set
    // ------------------------------------------------------------------------
    logic [ATSCPL_W-1:0] completion;
    logic [3:0]          owner_index;
    logic                owner_exists;
    logic                owner_filled;
    logic                owner_sent;
    logic                owner_stale;
    logic                owner_ask_write;
    logic                owner_ask_exec;
    logic [KEY_W-1:0]    completion_key_value;
    logic                fill_match;
    logic                fill_drop;
    logic                fill_discard;
    logic                fill_fail;
    logic                fill_store;
    logic                fill_done;
    logic [NUM_WAYS-1:0] fill_way;

    assign completion = s2_payload;

    atc_bank_encode #(
        .WIDTH   (SLOTS_PER_LINK),
        .INDEX_W (4)
    ) u_owner_encode (
        .onehot (s2_owner_match),
        .index  (owner_index)
    );

    assign owner_exists    = |s2_owner_match;
    assign owner_slot      = {s2_link, owner_index};
    assign owner_way       = s2_owner_way;
    assign owner_filled    = s2_owner_filled;
    assign owner_sent      = s2_owner_sent;
    assign owner_stale     = s2_owner_stale;
    assign owner_ask_write = s2_owner_ask_write;
    assign owner_ask_exec  = s2_owner_ask_exec;

    // The read stage compared the completion with the owner's parked lookup,
    // not with the tag, which may carry a parity error
    assign completion_key_value = completion_key(s2_link, completion);

    assign fill_match   = s2_fill && owner_exists && !owner_filled && owner_sent && s2_fill_key_match;
    assign fill_drop    = s2_fill && !fill_match;
    assign fill_discard = fill_match && owner_stale;
    assign fill_fail    = fill_match && !owner_stale
                       && (completion[CP_STATUS] || (!completion[CP_R] && !completion[CP_W]));
    assign fill_store   = fill_match && !owner_stale && !fill_fail;
    assign fill_done    = fill_fail || fill_store;

    always_comb begin
        fill_way = '0;
        fill_way[owner_way] = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Walk: ways to clear
    // ------------------------------------------------------------------------
    logic [NUM_WAYS-1:0] walk_match;
    logic [NUM_WAYS-1:0] walk_clear;

    for (genvar way = 0; way < NUM_WAYS; way++) begin : g_walk
        atc_bank_walk_match u_walk_match (
            .fields           (s2_tag[way][TAG_FIELDS_LSB +: TAG_FIELDS_W]),
            .set              (s2_set),
            .size_raw         (s2_xlat[way][XL_SIZE_LSB +: 2]),
            .syndrome         (s2_syndrome[way]),
            .link             (walk_link),
            .walk_function    (walk_function),
            .walk_pasid_valid (walk_pasid_valid),
            .walk_pasid       (walk_pasid),
            .walk_global      (walk_global),
            .walk_page        (walk_page),
            .walk_page_mask   (walk_page_mask),
            .match            (walk_match[way])
        );

        // Pending ways are left to their owner, whose request the walk marked
        // stale. A filled way is cleared like a valid one.
        assign walk_clear[way] = s2_walk && !s2_pending[way]
                              && (s2_parity_error[way]
                               || (s2_state_valid[way] && (walk_match[way] || s2_double_error[way])));
    end

    // A cleared filled way releases its owner, whose replay then asks again.
    // The slot table registers the filled owners of the set and the cleared
    // ways, and matches them there.
    assign release_owners = s2_walk ? (s2_owner_here & slot_filled) : '0;
    assign release_ways   = walk_clear;

    // ------------------------------------------------------------------------
    // Error injection
    // ------------------------------------------------------------------------
    logic       inject_tag_armed;
    logic [1:0] inject_count_armed;
    logic       tag_injected;
    logic       xlat_injected;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inject_tag_armed   <= 1'b0;
            inject_count_armed <= '0;
        end else begin
            if (inject_valid && inject_tag) begin
                inject_tag_armed <= 1'b1;
            end else if (tag_injected) begin
                inject_tag_armed <= 1'b0;
            end

            if (inject_valid && (inject_count == 2'd1 || inject_count == 2'd2)) begin
                inject_count_armed <= inject_count;
            end else if (xlat_injected) begin
                inject_count_armed <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // New tag
    // ------------------------------------------------------------------------
    logic [TAG_FIELDS_W-1:0] new_fields;
    logic [1:0]              new_state;
    logic [TAG_W-1:0]        clean_tag;

    assign new_fields = s2_fill ? tag_fields(completion_key_value)
                                : tag_fields(lookup_key(s2_link, lookup));
    assign new_state  = s2_fill ? TAG_VALID : TAG_PENDING;

    always_comb begin
        clean_tag                                 = '0;
        clean_tag[TAG_STATE_LSB +: 2]             = new_state;
        clean_tag[TAG_FIELDS_LSB +: TAG_FIELDS_W] = new_fields;
        clean_tag[TAG_PARITY]                     = ^{new_fields, new_state};
    end

    // An injected error flips a page bit and keeps the parity
    assign write_new_tag = clean_tag ^ (TAG_W'(inject_tag_armed) << TAG_VA_LSB);

    assign write_tag_new  = (become_owner ? new_owner_way : '0) | (fill_store ? fill_way : '0);
    assign write_tag_zero = (lookup_op ? stray_error : '0)
                          | (lost_way ? s2_hit_way : '0)
                          | (fill_fail ? fill_way : '0)
                          | walk_clear;
    assign tag_injected   = |write_tag_new && inject_tag_armed;

    // ------------------------------------------------------------------------
    // New translation
    // ------------------------------------------------------------------------
    logic [1:0]            size;
    logic [35:0]           size_mask;
    logic [35:0]           page;
    logic [XL_DATA_W-1:0]  new_data;
    logic [XL_CHECK_W-1:0] new_check;
    logic [XL_W-1:0]       inject_flip;

    assign size = completion[CP_SIZE_LSB +: 2];
    assign page = completion[CP_PAGE_LSB +: 36];

    always_comb begin
        case (size)
            2'd1:    size_mask = 36'h0_0000_01ff;
            2'd2:    size_mask = 36'h0_0003_ffff;
            2'd3:    size_mask = 36'h0_07ff_ffff;
            default: size_mask = 36'h0_0000_0000;
        endcase
    end

    always_comb begin
        new_data                   = '0;
        new_data[XL_PPN_LSB +: 36] = completion[CP_PPN_LSB +: 36] | (page & size_mask);
        new_data[XL_R]             = completion[CP_R];
        new_data[XL_W_BIT]         = completion[CP_W];
        new_data[XL_U]             = completion[CP_U];
        new_data[XL_N]             = completion[CP_N];
        new_data[XL_EXE]           = completion[CP_EXE];
        new_data[XL_PRIV]          = completion[CP_PRIV];
        new_data[XL_GLOBAL]        = completion[CP_GLOBAL];
        new_data[XL_SIZE_LSB +: 2] = size;
        new_data[XL_ASK_EXEC]      = owner_ask_exec;
        new_data[XL_ASK_WRITE]     = owner_ask_write;
    end

    atc_bank_ecc_encode u_encode (
        .data  (new_data),
        .check (new_check)
    );

    // An injected error flips one or two low PPN bits after encoding
    assign inject_flip     = {62'd0, (inject_count_armed == 2'd2), (inject_count_armed != 2'd0)};
    assign write_xlat_data = {10'd0, new_check, new_data} ^ inject_flip;
    assign xlat_injected   = fill_store && (inject_count_armed != 2'd0);

    // ------------------------------------------------------------------------
    // Array write
    // ------------------------------------------------------------------------
    assign write_tag[0] = |(write_tag_new[1:0] | write_tag_zero[1:0]);
    assign write_tag[1] = |(write_tag_new[3:2] | write_tag_zero[3:2]);
    assign write_xlat   = fill_store ? fill_way : '0;
    assign write_valid  = |write_tag || |write_xlat;

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    logic       denied;
    logic [1:0] status;
    logic       translated;

    assign denied = (lookup_write ? !translation[XL_W_BIT] : !translation[XL_R])
                 || (lookup_exec && !translation[XL_EXE]);

    always_comb begin
        if (s2_error_replay) begin
            status = STATUS_FAILED;
        end else if (denied) begin
            status = STATUS_DENIED;
        end else if (translation[XL_U]) begin
            status = STATUS_UNTRANSL;
        end else begin
            status = STATUS_OK;
        end
    end

    assign translated = (status == STATUS_OK);

    always_comb begin
        response_data                     = '0;
        response_data[XR_TAG_LSB +: 16]   = lookup[LK_TAG_LSB +: 16];
        response_data[XR_ADDR_LSB +: 42]  = translated ? {translation[XL_PPN_LSB +: 36], lookup[LK_OFFSET_LSB +: 6]} : 42'd0;
        response_data[XR_FUNC_LSB +: 8]   = lookup[LK_FUNC_LSB +: 8];
        response_data[XR_WRITE]           = lookup_write;
        response_data[XR_EXEC]            = lookup_exec;
        response_data[XR_PRIV]            = lookup[LK_PRIV];
        response_data[XR_NOSNOOP]         = translated && translation[XL_N];
        response_data[XR_STATUS_LSB +: 2] = status;
        if (s2_walk_last) begin
            response_data = '0;
        end
    end

    assign response_valid = hit || s2_error_replay || s2_walk_last;
    assign response_kind  = s2_walk_last ? RSP_DONE : RSP_XREQ;
    assign release_valid  = hit || s2_error_replay;
    assign park_credit    = park;
    assign refund         = s2_responder && !response_valid;

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------
    // The slot of a lookup or replay is rewritten whatever the outcome, since a
    // lookup's claimed slot is free and a replay's is freed unless it parks.
    // The outcome then reaches only the data of the slot flags, not their enables.
    assign commit_valid     = s2_lookup || s2_replay || s2_error_replay;
    assign commit_lookup    = s2_lookup;
    assign commit_keep      = park;
    assign commit_ready     = defer;
    assign commit_waits     = s2_hit_owned || become_owner;
    assign commit_owner     = become_owner;
    assign commit_way       = new_owner_index;
    assign commit_ask_write = lookup_write || upgrade_miss;
    assign commit_ask_exec  = lookup_exec || upgrade_miss;

    // The last replay among the filled owner and the readers of its way lets
    // the way go and, unless it takes the way itself, wakes the link's other
    // lookups parked behind it in the set as a fill does
    assign wake_valid          = fill_done || ((s2_own_filled || s2_own_reader) && !s2_link_owns && !become_owner);
    assign wake_error          = fill_fail;
    assign owner_clear_valid   = fill_fail;
    assign owner_filled_valid  = fill_store;
    assign owner_discard_valid = fill_discard;

    // Every lookup is written to its claimed slot
    assign wait_write      = s2_lookup;
    assign wait_write_slot = {s2_link, s2_alloc};
    assign wait_write_data = {36'd0, s2_link, lookup};

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    logic [NUM_WAYS-1:0] parity_ways;
    logic [NUM_WAYS-1:0] lost_ways;
    logic                repaired;

    assign parity_ways = (lookup_op ? stray_error : '0) | (walk_clear & s2_parity_error);
    assign lost_ways   = ((lost_way || (s2_own_filled && hit_any && double_error)) ? s2_hit_way : '0)
                       | (walk_clear & s2_state_valid & s2_double_error & ~walk_match & ~s2_parity_error);
    assign repaired    = (fill_done && s2_parity_error[owner_way])
                      || (s2_own_filled && become_owner && |(own_way & s2_parity_error));

    always_comb begin
        event_parity        = 3'(repaired);
        event_uncorrectable = '0;
        for (int way = 0; way < NUM_WAYS; way++) begin
            event_parity        = event_parity + 3'(parity_ways[way]);
            event_uncorrectable = event_uncorrectable + 3'(lost_ways[way]);
        end
    end

    assign event_corrected = hit && single_error;
    assign event_drop      = fill_drop;
    assign walk_last_done  = s2_walk_last;

endmodule
