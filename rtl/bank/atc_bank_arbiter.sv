// ============================================================================
// atc_bank_arbiter.sv: issue arbitration, set interlock and array ports
// ============================================================================

module atc_bank_arbiter
    import atc_pkg::*;
(
    // Tag clear after reset
    input  logic                init_write,
    input  logic [7:0]          init_set,
    input  logic                init_done,

    // Pending array write
    input  logic                s3_write_valid,
    input  logic [7:0]          s3_write_set,
    input  logic [1:0]          s3_write_tag,
    input  logic [1:0][127:0]   s3_write_tag_data,
    input  logic [NUM_WAYS-1:0] s3_write_xlat,
    input  logic [XL_W-1:0]     s3_write_xlat_data,

    // Candidates
    input  logic                lookup_valid,
    input  logic [7:0]          lookup_set,
    input  logic                fill_valid,
    input  logic [7:0]          fill_set,
    input  logic                replay_valid,
    input  logic                replay_error,
    input  logic [5:0]          replay_slot,
    input  logic [7:0]          replay_set,
    input  logic                walk_valid,
    input  logic [7:0]          walk_set,
    input  logic                walk_last,
    input  logic                walk_urgent,

    // Ops in flight
    input  logic                s1_valid,
    input  logic [7:0]          s1_set,
    input  logic                s1_responder,
    input  logic [5:0]          fill_wait_slot,
    input  logic                s2_may_write,
    input  logic [7:0]          s2_set,
    input  logic                s2_responder,

    // Output slot and waiting file users
    input  logic                return_available,
    input  logic                ats_waiting,
    input  logic                ats_read_request,
    input  logic [5:0]          ats_read_slot,
    output logic                ats_read_grant,

    // Issue
    output logic                issue_lookup,
    output logic                issue_fill,
    output logic                issue_replay,
    output logic                issue_walk,
    output logic                issue_responder,
    output logic [7:0]          issue_set,

    // Tag arrays
    output logic [1:0]          tag_enable,
    output logic [1:0]          tag_write,
    output logic [7:0]          tag_address,
    output logic [1:0][127:0]   tag_write_data,

    // Translation arrays
    output logic [NUM_WAYS-1:0] xlat_enable,
    output logic [NUM_WAYS-1:0] xlat_write,
    output logic [7:0]          xlat_address,
    output logic [XL_W-1:0]     xlat_write_data,

    // Waiting file read port
    output logic                wait_read_enable,
    output logic [5:0]          wait_read_slot
);

    // ------------------------------------------------------------------------
    // Set interlock
    // ------------------------------------------------------------------------
    // An op waits while an older op to its set is in the read stage, or in the
    // compare register with a write or a slot change to come. The write itself
    // takes the array port, so no read meets it.
    logic lookup_blocked;
    logic fill_blocked;
    logic replay_blocked;
    logic walk_blocked;

    assign lookup_blocked = (s1_valid && (s1_set == lookup_set)) || (s2_may_write && (s2_set == lookup_set));
    assign fill_blocked   = (s1_valid && (s1_set == fill_set))   || (s2_may_write && (s2_set == fill_set));
    assign replay_blocked = (s1_valid && (s1_set == replay_set)) || (s2_may_write && (s2_set == replay_set));
    assign walk_blocked   = (s1_valid && (s1_set == walk_set))   || (s2_may_write && (s2_set == walk_set));

    // ------------------------------------------------------------------------
    // Priority: urgent walk, fill, replay, lookup, walk
    // ------------------------------------------------------------------------
    // An op that may respond needs a return credit. While an ATS request waits
    // behind two such ops, the next one is held to open an output slot.
    logic reads_open;
    logic responder_open;
    logic lookup_ok;
    logic fill_ok;
    logic replay_ok;
    logic walk_ok;
    logic walk_first;

    assign reads_open     = init_done && !s3_write_valid;
    assign responder_open = return_available && !(ats_waiting && s1_responder && s2_responder);

    assign lookup_ok  = lookup_valid && !lookup_blocked && responder_open;
    assign fill_ok    = fill_valid && !fill_blocked;
    assign replay_ok  = replay_valid && !replay_blocked && responder_open;
    assign walk_ok    = walk_valid && !walk_blocked && (!walk_last || responder_open);
    assign walk_first = walk_urgent && walk_ok;

    assign issue_walk   = reads_open && walk_ok && (walk_first || !(fill_ok || replay_ok || lookup_ok));
    assign issue_fill   = reads_open && fill_ok && !walk_first;
    assign issue_replay = reads_open && replay_ok && !walk_first && !fill_ok;
    assign issue_lookup = reads_open && lookup_ok && !walk_first && !fill_ok && !replay_ok;

    assign issue_responder = issue_lookup || issue_replay || (issue_walk && walk_last);

    // The grants are exclusive, so the set is a plain AND-OR
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_issue_set
        assign issue_set[bit_index] = (issue_walk && walk_set[bit_index])
                                   || (issue_fill && fill_set[bit_index])
                                   || (issue_replay && replay_set[bit_index])
                                   || (issue_lookup && lookup_set[bit_index]);
    end

    // ------------------------------------------------------------------------
    // Array ports: clear, then write, then read
    // ------------------------------------------------------------------------
    logic array_read;
    logic xlat_read;

    assign array_read = issue_lookup || issue_fill || (issue_replay && !replay_error) || issue_walk;
    assign xlat_read  = array_read && !issue_fill;

    for (genvar half = 0; half < 2; half++) begin : g_tag
        assign tag_write[half]      = init_write || (s3_write_valid && s3_write_tag[half]);
        assign tag_enable[half]     = tag_write[half] || array_read;
        assign tag_write_data[half] = init_write ? 128'd0 : s3_write_tag_data[half];
    end

    // A clear or a write shuts out every issue, so the sources never overlap.
    // Both arrays take one address, which leaves a single net to buffer.
    logic [7:0] write_set;
    logic [7:0] array_address;

    assign write_set     = init_write ? init_set : (s3_write_valid ? s3_write_set : 8'd0);
    assign array_address = write_set | issue_set;
    assign tag_address   = array_address;
    assign xlat_address  = array_address;

    assign xlat_write      = s3_write_valid ? s3_write_xlat : '0;
    assign xlat_enable     = xlat_write | {NUM_WAYS{xlat_read}};
    assign xlat_write_data = s3_write_xlat_data;

    // ------------------------------------------------------------------------
    // Waiting file read port: the issued op, else the ATS builder
    // ------------------------------------------------------------------------
    // A replay reads its own lookup and a fill its owner's, both beside the
    // array read, so the compare stage has the lookup with the tags.
    assign ats_read_grant   = ats_read_request && !issue_fill && !issue_replay;
    assign wait_read_enable = issue_fill || issue_replay || ats_read_grant;

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_wait_slot
        assign wait_read_slot[bit_index] = (issue_fill && fill_wait_slot[bit_index])
                                        || (issue_replay && replay_slot[bit_index])
                                        || (ats_read_grant && ats_read_slot[bit_index]);
    end

endmodule
