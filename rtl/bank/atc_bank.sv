// ============================================================================
// atc_bank.sv: translation cache bank partition
// ============================================================================

module atc_bank
    import atc_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    // Ops from the east
    input  logic                 req_valid,
    input  logic                 req_op,
    input  logic [1:0]           req_link,
    input  logic [7:0]           req_set,
    input  logic [LOOKUP_W-1:0]  req_lookup,

    // Commands and credits from the west
    input  logic                 fil_valid,
    input  logic [1:0]           fil_kind,
    input  logic [1:0]           fil_link,
    input  logic [7:0]           fil_set,
    input  logic [ATSCPL_W-1:0]  fil_data,
    input  logic                 fil_ret_credit,
    input  logic [NUM_LINKS-1:0] fil_ats_credit,

    // Return bus to the west
    output logic                 rsp_valid,
    output logic [1:0]           rsp_kind,
    output logic [1:0]           rsp_link,
    output logic [XREQ_W-1:0]    rsp_data,
    output logic                 rsp_fill_pop,

    // Credits to the east
    output logic                 crd_pop,
    output logic                 crd_release_valid,
    output logic [1:0]           crd_release_link,
    output logic                 crd_park_valid,
    output logic [1:0]           crd_park_link,
    output logic [NUM_LINKS-1:0] crd_ready,
    output logic                 crd_init_done,

    // Error events
    output logic                 evt_corrected,
    output logic                 evt_uncorrectable,
    output logic                 evt_parity,
    output logic                 evt_drop_valid,
    output logic [1:0]           evt_drop_link,

    // Scan
    input  logic                 scan_en,
    input  logic                 test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]           scan_out
);

    // ------------------------------------------------------------------------
    // Reset and test controls
    // ------------------------------------------------------------------------
    logic reset_n;
    logic test_enable;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Shift mode clocks every gated register
    assign test_enable = scan_en || test_mode;

    // The chains are stitched by the flow
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------
    // Input queue
    logic                                lookup_valid;
    logic [1:0]                          lookup_link;
    logic [7:0]                          lookup_set;
    logic [LOOKUP_W-1:0]                 lookup_data;
    logic                                grant_valid;
    logic [1:0]                          grant_link;

    // Fill queue
    logic                                fill_valid;
    logic                                head_walk;
    logic [1:0]                          fill_link;
    logic [7:0]                          fill_set;
    logic [ATSCPL_W-1:0]                 fill_data;
    logic                                inject_valid;
    logic                                inject_tag;
    logic [1:0]                          inject_count;

    // Init and walk
    logic                                init_write;
    logic [7:0]                          init_set;
    logic                                init_done;
    logic                                walk_start;
    logic                                walk_valid;
    logic [7:0]                          walk_set;
    logic                                walk_last;
    logic                                walk_urgent;
    logic                                walk_done;
    logic [7:0]                          walk_function;
    logic                                walk_pasid_valid;
    logic [19:0]                         walk_pasid;
    logic                                walk_global;
    logic [35:0]                         walk_page;
    logic [35:0]                         walk_page_mask;

    // Replay candidate
    logic                                replay_valid;
    logic                                replay_error;
    logic [5:0]                          replay_slot;
    logic [7:0]                          replay_set;

    // Issue
    logic                                issue_lookup;
    logic                                issue_fill;
    logic                                issue_replay;
    logic                                issue_walk;
    logic                                issue_responder;
    logic [7:0]                          issue_set;
    logic                                return_available;

    // Arrays
    logic [1:0]                          tag_enable;
    logic [1:0]                          tag_write;
    logic [7:0]                          tag_address;
    logic [1:0][127:0]                   tag_write_data;
    logic [1:0][127:0]                   tag_read;
    logic [NUM_WAYS-1:0]                 xlat_enable;
    logic [NUM_WAYS-1:0]                 xlat_write;
    logic [7:0]                          xlat_address;
    logic [XL_W-1:0]                     xlat_write_data;
    logic [NUM_WAYS-1:0][XL_W-1:0]       xlat_read;
    logic                                wait_read_enable;
    logic [5:0]                          wait_read_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WAIT_W-1:0]                   wait_read;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [LOOKUP_W-1:0]                 wait_lookup;
    logic                                wait_write;
    logic [5:0]                          wait_write_slot;
    logic [WAIT_W-1:0]                   wait_write_data;

    // Read stage
    logic                                s1_valid;
    logic [7:0]                          s1_set;
    logic                                s1_responder;
    logic [5:0]                          fill_wait_slot;

    // Compare register
    logic                                s2_valid;
    logic                                s2_lookup;
    logic                                s2_replay;
    logic                                s2_error_replay;
    logic                                s2_own_filled;
    logic                                s2_own_reader;
    logic                                s2_fill;
    logic                                s2_walk;
    logic                                s2_walk_last;
    logic                                s2_responder;
    logic [1:0]                          s2_link;
    logic [7:0]                          s2_set;
    logic [1:0]                          s2_own_way;
    logic [1:0]                          s2_owner_way;
    logic                                s2_owner_filled;
    logic                                s2_owner_sent;
    logic                                s2_owner_stale;
    logic                                s2_owner_ask_write;
    logic                                s2_owner_ask_exec;
    logic [3:0]                          s2_alloc;
    logic [ATSCPL_W-1:0]                 s2_payload;
    logic [NUM_WAYS-1:0][TAG_W-1:0]      s2_tag;
    logic [NUM_WAYS-1:0][XL_CODE_W-1:0]  s2_xlat;
    logic [NUM_WAYS-1:0][XL_CHECK_W-1:0] s2_syndrome;
    logic [NUM_WAYS-1:0]                 s2_parity_error;
    logic [NUM_WAYS-1:0]                 s2_state_valid;
    logic [NUM_WAYS-1:0]                 s2_owned;
    logic [NUM_WAYS-1:0]                 s2_pending;
    logic [NUM_SLOTS-1:0]                s2_owner_here;
    logic [NUM_WAYS-1:0]                 s2_hit_way;
    logic                                s2_hit_owned;
    logic [NUM_WAYS-1:0]                 s2_double_error;
    logic [NUM_WAYS-1:0]                 s2_upgrade;
    logic [NUM_WAYS-1:0]                 s2_clean_way;
    logic                                s2_link_owns;
    logic                                s2_older_waits;
    logic                                s2_fill_key_match;
    logic [SLOTS_PER_LINK-1:0]           s2_owner_match;
    logic [SLOTS_PER_LINK-1:0]           s2_slot_match;

    // Outcome
    logic                                s2_may_write;
    logic                                response_valid;
    logic [1:0]                          response_kind;
    logic [XREQ_W-1:0]                   response_data;
    logic                                release_valid;
    logic                                park_credit;
    logic                                refund;
    logic                                commit_valid;
    logic                                commit_lookup;
    logic [NUM_SLOTS/4-1:0]              s2_commit_group;
    logic [3:0]                          s2_commit_member;
    logic                                commit_keep;
    logic                                commit_ready;
    logic                                commit_waits;
    logic                                commit_owner;
    logic [1:0]                          commit_way;
    logic                                commit_ask_write;
    logic                                commit_ask_exec;
    logic                                wake_valid;
    logic                                wake_error;
    logic                                owner_filled_valid;
    logic [NUM_SLOTS-1:0]                release_owners;
    logic [NUM_WAYS-1:0]                 release_ways;
    logic                                owner_clear_valid;
    logic                                owner_discard_valid;
    logic [5:0]                          owner_slot;
    logic [1:0]                          owner_way;
    logic                                write_valid;
    logic [1:0]                          write_tag;
    logic [NUM_WAYS-1:0]                 write_tag_new;
    logic [NUM_WAYS-1:0]                 write_tag_zero;
    logic [TAG_W-1:0]                    write_new_tag;
    logic [NUM_WAYS-1:0]                 write_xlat;
    logic [XL_W-1:0]                     write_xlat_data;
    logic                                event_corrected;
    logic [2:0]                          event_uncorrectable;
    logic [2:0]                          event_parity;
    logic                                event_drop;
    logic                                walk_last_done;

    // Output stage
    logic                                s3_write_valid;
    logic [7:0]                          s3_write_set;
    logic [1:0]                          s3_write_tag;
    logic [1:0][127:0]                   s3_write_tag_data;
    logic [NUM_WAYS-1:0]                 s3_write_xlat;
    logic [XL_W-1:0]                     s3_write_xlat_data;

    // Slot table
    logic [NUM_SLOTS-1:0]                slot_valid;
    logic [NUM_SLOTS-1:0][7:0]           slot_set;
    logic [NUM_SLOTS-1:0]                slot_owner;
    logic [NUM_SLOTS-1:0][1:0]           slot_way;
    logic [NUM_SLOTS-1:0]                slot_sent;
    logic [NUM_SLOTS-1:0]                slot_stale;
    logic [NUM_SLOTS-1:0]                slot_ask_write;
    logic [NUM_SLOTS-1:0]                slot_ask_exec;
    logic [NUM_SLOTS-1:0]                slot_granted;
    logic [NUM_SLOTS-1:0]                slot_ready_error;
    logic [NUM_SLOTS-1:0]                slot_filled;
    logic [NUM_LINKS-1:0][SLOTS_PER_LINK-1:0][SLOTS_PER_LINK-1:0] age_pairs;
    logic [SLOTS_PER_LINK-1:0]           replay_older;

    // ATS builder
    logic                                ats_read_request;
    logic [5:0]                          ats_read_slot;
    logic                                ats_read_grant;
    logic                                ats_valid;
    logic [1:0]                          ats_link;
    logic [ATSREQ_W-1:0]                 ats_data;
    logic                                ats_taken;
    logic [NUM_LINKS-1:0]                ats_sent_valid;
    logic [NUM_LINKS-1:0][3:0]           ats_sent_slot;

    // ------------------------------------------------------------------------
    // Input queue and fill queue
    // ------------------------------------------------------------------------
    atc_bank_input u_input (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_enable  (test_enable),
        .req_valid    (req_valid),
        .req_op       (req_op),
        .req_link     (req_link),
        .req_set      (req_set),
        .req_lookup   (req_lookup),
        .issue_lookup (issue_lookup),
        .lookup_valid (lookup_valid),
        .lookup_link  (lookup_link),
        .lookup_set   (lookup_set),
        .lookup_data  (lookup_data),
        .grant_valid  (grant_valid),
        .grant_link   (grant_link),
        .crd_pop      (crd_pop)
    );

    atc_bank_fill_input u_fill_input (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_enable  (test_enable),
        .fil_valid    (fil_valid),
        .fil_kind     (fil_kind),
        .fil_link     (fil_link),
        .fil_set      (fil_set),
        .fil_data     (fil_data),
        .issue_fill   (issue_fill),
        .walk_done    (walk_done),
        .fill_valid   (fill_valid),
        .walk_valid   (head_walk),
        .head_link    (fill_link),
        .head_set     (fill_set),
        .head_data    (fill_data),
        .inject_valid (inject_valid),
        .inject_tag   (inject_tag),
        .inject_count (inject_count),
        .rsp_fill_pop (rsp_fill_pop)
    );

    // ------------------------------------------------------------------------
    // Tag clear and walk sequencer
    // ------------------------------------------------------------------------
    atc_bank_init u_init (
        .clk        (clk),
        .rst_n      (reset_n),
        .init_write (init_write),
        .init_set   (init_set),
        .init_done  (init_done)
    );

    assign crd_init_done = init_done;

    atc_bank_walk u_walk (
        .clk              (clk),
        .rst_n            (reset_n),
        .test_enable      (test_enable),
        .init_done        (init_done),
        .head_walk        (head_walk),
        .head_data        (fill_data),
        .issue_walk       (issue_walk),
        .last_done        (walk_last_done),
        .walk_start       (walk_start),
        .walk_valid       (walk_valid),
        .walk_set         (walk_set),
        .walk_last        (walk_last),
        .walk_urgent      (walk_urgent),
        .walk_done        (walk_done),
        .walk_function    (walk_function),
        .walk_pasid_valid (walk_pasid_valid),
        .walk_pasid       (walk_pasid),
        .walk_global      (walk_global),
        .walk_page        (walk_page),
        .walk_page_mask   (walk_page_mask)
    );

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------
    atc_bank_return_credit u_return_credit (
        .clk            (clk),
        .rst_n          (reset_n),
        .fil_ret_credit (fil_ret_credit),
        .reserve        (issue_responder),
        .refund         (refund),
        .available      (return_available)
    );

    // Owner of the fill at the head, whose lookup the fill reads at issue
    atc_bank_owner_find u_owner_find (
        .link       (fill_link),
        .set        (fill_set),
        .slot_valid (slot_valid),
        .slot_owner (slot_owner),
        .slot_set   (slot_set),
        .owner_slot (fill_wait_slot)
    );

    atc_bank_arbiter u_arbiter (
        .init_write         (init_write),
        .init_set           (init_set),
        .init_done          (init_done),
        .s3_write_valid     (s3_write_valid),
        .s3_write_set       (s3_write_set),
        .s3_write_tag       (s3_write_tag),
        .s3_write_tag_data  (s3_write_tag_data),
        .s3_write_xlat      (s3_write_xlat),
        .s3_write_xlat_data (s3_write_xlat_data),
        .lookup_valid       (lookup_valid),
        .lookup_set         (lookup_set),
        .fill_valid         (fill_valid),
        .fill_set           (fill_set),
        .replay_valid       (replay_valid),
        .replay_error       (replay_error),
        .replay_slot        (replay_slot),
        .replay_set         (replay_set),
        .walk_valid         (walk_valid),
        .walk_set           (walk_set),
        .walk_last          (walk_last),
        .walk_urgent        (walk_urgent),
        .s1_valid           (s1_valid),
        .s1_set             (s1_set),
        .s1_responder       (s1_responder),
        .fill_wait_slot     (fill_wait_slot),
        .s2_may_write       (s2_may_write),
        .s2_set             (s2_set),
        .s2_responder       (s2_responder),
        .return_available   (return_available),
        .ats_waiting        (ats_valid),
        .ats_read_request   (ats_read_request),
        .ats_read_slot      (ats_read_slot),
        .ats_read_grant     (ats_read_grant),
        .issue_lookup       (issue_lookup),
        .issue_fill         (issue_fill),
        .issue_replay       (issue_replay),
        .issue_walk         (issue_walk),
        .issue_responder    (issue_responder),
        .issue_set          (issue_set),
        .tag_enable         (tag_enable),
        .tag_write          (tag_write),
        .tag_address        (tag_address),
        .tag_write_data     (tag_write_data),
        .xlat_enable        (xlat_enable),
        .xlat_write         (xlat_write),
        .xlat_address       (xlat_address),
        .xlat_write_data    (xlat_write_data),
        .wait_read_enable   (wait_read_enable),
        .wait_read_slot     (wait_read_slot)
    );

    // ------------------------------------------------------------------------
    // Arrays
    // ------------------------------------------------------------------------
    for (genvar half = 0; half < 2; half++) begin : g_tag_sram
        atc_sram_256x128 u_sram (
            .clk        (clk),
            .enable     (tag_enable[half]),
            .write      (tag_write[half]),
            .address    (tag_address),
            .write_data (tag_write_data[half]),
            .read_data  (tag_read[half])
        );
    end

    for (genvar way = 0; way < NUM_WAYS; way++) begin : g_xlat_sram
        atc_sram_256x64 u_sram (
            .clk        (clk),
            .enable     (xlat_enable[way]),
            .write      (xlat_write[way]),
            .address    (xlat_address),
            .write_data (xlat_write_data),
            .read_data  (xlat_read[way])
        );
    end

    for (genvar half = 0; half < 2; half++) begin : g_wait_file
        atc_regfile_64x64 u_regfile (
            .clk           (clk),
            .write         (wait_write),
            .write_address (wait_write_slot),
            .write_data    (wait_write_data[half*64 +: 64]),
            .read          (wait_read_enable),
            .read_address  (wait_read_slot),
            .read_data     (wait_read[half*64 +: 64])
        );
    end

    // The link and padding of a waiting entry are not read back, because the
    // slot number already gives the link
    assign wait_lookup = wait_read[LOOKUP_W-1:0];

    // ------------------------------------------------------------------------
    // Read stage and compare register
    // ------------------------------------------------------------------------
    atc_bank_compare u_compare (
        .clk               (clk),
        .rst_n             (reset_n),
        .test_enable       (test_enable),
        .issue_lookup      (issue_lookup),
        .issue_fill        (issue_fill),
        .issue_replay      (issue_replay),
        .issue_walk        (issue_walk),
        .issue_responder   (issue_responder),
        .issue_set         (issue_set),
        .lookup_link       (lookup_link),
        .lookup_data       (lookup_data),
        .fill_link         (fill_link),
        .fill_data         (fill_data),
        .replay_error      (replay_error),
        .replay_slot       (replay_slot),
        .replay_older      (replay_older),
        .walk_last         (walk_last),
        .tag_read          (tag_read),
        .xlat_read         (xlat_read),
        .wait_read         (wait_lookup),
        .slot_valid        (slot_valid),
        .slot_set          (slot_set),
        .slot_owner        (slot_owner),
        .slot_way          (slot_way),
        .slot_filled       (slot_filled),
        .slot_sent         (slot_sent),
        .slot_stale        (slot_stale),
        .slot_ask_write    (slot_ask_write),
        .slot_ask_exec     (slot_ask_exec),
        .ats_sent_valid    (ats_sent_valid),
        .ats_sent_slot     (ats_sent_slot),
        .s1_valid          (s1_valid),
        .s1_set            (s1_set),
        .s1_responder      (s1_responder),
        .s2_valid          (s2_valid),
        .s2_lookup         (s2_lookup),
        .s2_replay         (s2_replay),
        .s2_error_replay   (s2_error_replay),
        .s2_own_filled     (s2_own_filled),
        .s2_own_reader     (s2_own_reader),
        .s2_fill           (s2_fill),
        .s2_walk           (s2_walk),
        .s2_walk_last      (s2_walk_last),
        .s2_responder      (s2_responder),
        .s2_link           (s2_link),
        .s2_set            (s2_set),
        .s2_commit_group   (s2_commit_group),
        .s2_commit_member  (s2_commit_member),
        .s2_own_way        (s2_own_way),
        .s2_owner_way      (s2_owner_way),
        .s2_owner_filled   (s2_owner_filled),
        .s2_owner_sent     (s2_owner_sent),
        .s2_owner_stale    (s2_owner_stale),
        .s2_owner_ask_write (s2_owner_ask_write),
        .s2_owner_ask_exec (s2_owner_ask_exec),
        .s2_alloc          (s2_alloc),
        .s2_payload        (s2_payload),
        .s2_tag            (s2_tag),
        .s2_xlat           (s2_xlat),
        .s2_syndrome       (s2_syndrome),
        .s2_parity_error   (s2_parity_error),
        .s2_state_valid    (s2_state_valid),
        .s2_owned          (s2_owned),
        .s2_pending        (s2_pending),
        .s2_owner_here     (s2_owner_here),
        .s2_hit_way        (s2_hit_way),
        .s2_hit_owned      (s2_hit_owned),
        .s2_double_error   (s2_double_error),
        .s2_upgrade        (s2_upgrade),
        .s2_clean_way      (s2_clean_way),
        .s2_link_owns      (s2_link_owns),
        .s2_older_waits    (s2_older_waits),
        .s2_fill_key_match (s2_fill_key_match),
        .s2_owner_match    (s2_owner_match),
        .s2_slot_match     (s2_slot_match)
    );

    // ------------------------------------------------------------------------
    // Outcome
    // ------------------------------------------------------------------------
    atc_bank_resolve u_resolve (
        .clk                 (clk),
        .rst_n               (reset_n),
        .s2_valid            (s2_valid),
        .s2_lookup           (s2_lookup),
        .s2_replay           (s2_replay),
        .s2_error_replay     (s2_error_replay),
        .s2_own_filled       (s2_own_filled),
        .s2_own_reader       (s2_own_reader),
        .s2_fill             (s2_fill),
        .s2_walk             (s2_walk),
        .s2_walk_last        (s2_walk_last),
        .s2_responder        (s2_responder),
        .s2_link             (s2_link),
        .s2_set              (s2_set),
        .s2_own_way          (s2_own_way),
        .s2_owner_way        (s2_owner_way),
        .s2_owner_filled     (s2_owner_filled),
        .s2_owner_sent       (s2_owner_sent),
        .s2_owner_stale      (s2_owner_stale),
        .s2_owner_ask_write  (s2_owner_ask_write),
        .s2_owner_ask_exec   (s2_owner_ask_exec),
        .s2_alloc            (s2_alloc),
        .s2_payload          (s2_payload),
        .s2_tag              (s2_tag),
        .s2_xlat             (s2_xlat),
        .s2_syndrome         (s2_syndrome),
        .s2_parity_error     (s2_parity_error),
        .s2_state_valid      (s2_state_valid),
        .s2_owned            (s2_owned),
        .s2_pending          (s2_pending),
        .s2_owner_here       (s2_owner_here),
        .s2_hit_way          (s2_hit_way),
        .s2_hit_owned        (s2_hit_owned),
        .s2_double_error     (s2_double_error),
        .s2_upgrade          (s2_upgrade),
        .s2_clean_way        (s2_clean_way),
        .s2_link_owns        (s2_link_owns),
        .s2_older_waits      (s2_older_waits),
        .s2_fill_key_match   (s2_fill_key_match),
        .s2_owner_match      (s2_owner_match),
        .slot_filled         (slot_filled),
        .walk_link           (fill_link),
        .walk_function       (walk_function),
        .walk_pasid_valid    (walk_pasid_valid),
        .walk_pasid          (walk_pasid),
        .walk_global         (walk_global),
        .walk_page           (walk_page),
        .walk_page_mask      (walk_page_mask),
        .inject_valid        (inject_valid),
        .inject_tag          (inject_tag),
        .inject_count        (inject_count),
        .may_write           (s2_may_write),
        .response_valid      (response_valid),
        .response_kind       (response_kind),
        .response_data       (response_data),
        .release_valid       (release_valid),
        .park_credit         (park_credit),
        .refund              (refund),
        .commit_valid        (commit_valid),
        .commit_lookup       (commit_lookup),
        .commit_keep         (commit_keep),
        .commit_ready        (commit_ready),
        .commit_waits        (commit_waits),
        .commit_owner        (commit_owner),
        .commit_way          (commit_way),
        .commit_ask_write    (commit_ask_write),
        .commit_ask_exec     (commit_ask_exec),
        .wake_valid          (wake_valid),
        .wake_error          (wake_error),
        .owner_clear_valid   (owner_clear_valid),
        .owner_filled_valid  (owner_filled_valid),
        .owner_discard_valid (owner_discard_valid),
        .owner_slot          (owner_slot),
        .owner_way           (owner_way),
        .release_owners      (release_owners),
        .release_ways        (release_ways),
        .wait_write          (wait_write),
        .wait_write_slot     (wait_write_slot),
        .wait_write_data     (wait_write_data),
        .write_valid         (write_valid),
        .write_tag           (write_tag),
        .write_tag_new       (write_tag_new),
        .write_tag_zero      (write_tag_zero),
        .write_new_tag       (write_new_tag),
        .write_xlat          (write_xlat),
        .write_xlat_data     (write_xlat_data),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable),
        .event_parity        (event_parity),
        .event_drop          (event_drop),
        .walk_last_done      (walk_last_done)
    );

    // ------------------------------------------------------------------------
    // Slot table, replay candidate and ATS builder
    // ------------------------------------------------------------------------
    atc_bank_slots u_slots (
        .clk                 (clk),
        .rst_n               (reset_n),
        .commit_valid        (commit_valid),
        .commit_lookup       (commit_lookup),
        .commit_group        (s2_commit_group),
        .commit_member       (s2_commit_member),
        .commit_set          (s2_set),
        .commit_keep         (commit_keep),
        .commit_ready        (commit_ready),
        .commit_waits        (commit_waits),
        .commit_owner        (commit_owner),
        .commit_way          (commit_way),
        .commit_ask_write    (commit_ask_write),
        .commit_ask_exec     (commit_ask_exec),
        .wake_valid          (wake_valid),
        .wake_link           (s2_link),
        .wake_match          (s2_slot_match),
        .wake_error          (wake_error),
        .owner_clear_valid   (owner_clear_valid),
        .owner_filled_valid  (owner_filled_valid),
        .owner_discard_valid (owner_discard_valid),
        .owner_slot          (owner_slot),
        .filled_way          (owner_way),
        .release_owners      (release_owners),
        .release_ways        (release_ways),
        .grant_valid         (grant_valid),
        .grant_link          (grant_link),
        .replay_issue        (issue_replay),
        .replay_slot         (replay_slot),
        .ats_sent_valid      (ats_sent_valid),
        .ats_sent_slot       (ats_sent_slot),
        .walk_start          (walk_start),
        .walk_link           (fill_link),
        .slot_valid          (slot_valid),
        .slot_set            (slot_set),
        .slot_owner          (slot_owner),
        .slot_way            (slot_way),
        .slot_sent           (slot_sent),
        .slot_stale          (slot_stale),
        .slot_ask_write      (slot_ask_write),
        .slot_ask_exec       (slot_ask_exec),
        .slot_granted        (slot_granted),
        .slot_ready_error    (slot_ready_error),
        .slot_filled         (slot_filled),
        .age_pairs           (age_pairs),
        .crd_ready           (crd_ready)
    );

    atc_bank_replay u_replay (
        .clk              (clk),
        .rst_n            (reset_n),
        .slot_granted     (slot_granted),
        .slot_ready_error (slot_ready_error),
        .slot_set         (slot_set),
        .age_pairs        (age_pairs),
        .replay_issue     (issue_replay),
        .replay_valid     (replay_valid),
        .replay_error     (replay_error),
        .replay_slot      (replay_slot),
        .replay_set       (replay_set),
        .replay_older     (replay_older)
    );

    atc_bank_ats u_ats (
        .clk            (clk),
        .rst_n          (reset_n),
        .slot_valid     (slot_valid),
        .slot_owner     (slot_owner),
        .slot_sent      (slot_sent),
        .slot_ask_write (slot_ask_write),
        .slot_ask_exec  (slot_ask_exec),
        .age_pairs      (age_pairs),
        .read_request   (ats_read_request),
        .read_slot      (ats_read_slot),
        .read_grant     (ats_read_grant),
        .read_data      (wait_lookup),
        .request_valid  (ats_valid),
        .request_link   (ats_link),
        .request_data   (ats_data),
        .request_taken  (ats_taken),
        .sent_valid     (ats_sent_valid),
        .sent_index     (ats_sent_slot),
        .fil_ats_credit (fil_ats_credit)
    );

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------
    atc_bank_output u_output (
        .clk                 (clk),
        .rst_n               (reset_n),
        .test_enable         (test_enable),
        .s2_valid            (s2_valid),
        .s2_responder        (s2_responder),
        .s2_link             (s2_link),
        .s2_set              (s2_set),
        .s2_tag              (s2_tag),
        .response_valid      (response_valid),
        .response_kind       (response_kind),
        .response_data       (response_data),
        .release_valid       (release_valid),
        .park_credit         (park_credit),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable),
        .event_parity        (event_parity),
        .event_drop          (event_drop),
        .write_valid         (write_valid),
        .write_tag           (write_tag),
        .write_tag_new       (write_tag_new),
        .write_tag_zero      (write_tag_zero),
        .write_new_tag       (write_new_tag),
        .write_xlat          (write_xlat),
        .write_xlat_data     (write_xlat_data),
        .ats_valid           (ats_valid),
        .ats_link            (ats_link),
        .ats_data            (ats_data),
        .ats_taken           (ats_taken),
        .rsp_valid           (rsp_valid),
        .rsp_kind            (rsp_kind),
        .rsp_link            (rsp_link),
        .rsp_data            (rsp_data),
        .crd_release_valid   (crd_release_valid),
        .crd_release_link    (crd_release_link),
        .crd_park_valid      (crd_park_valid),
        .crd_park_link       (crd_park_link),
        .evt_corrected       (evt_corrected),
        .evt_uncorrectable   (evt_uncorrectable),
        .evt_parity          (evt_parity),
        .evt_drop_valid      (evt_drop_valid),
        .evt_drop_link       (evt_drop_link),
        .s3_write_valid      (s3_write_valid),
        .s3_write_set        (s3_write_set),
        .s3_write_tag        (s3_write_tag),
        .s3_write_tag_data   (s3_write_tag_data),
        .s3_write_xlat       (s3_write_xlat),
        .s3_write_xlat_data  (s3_write_xlat_data)
    );

endmodule
