// ============================================================================
// atc_top.sv: address translation cache top level
// ============================================================================

module atc_top
    import atc_pkg::*;
#(
    parameter int NUM_BANKS = 8
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             mgmt_clk,
    input  logic                             mgmt_rst_n,

    // East lookups
    input  logic [NUM_LINKS-1:0]             lkup_valid,
    output logic [NUM_LINKS-1:0]             lkup_ready,
    input  logic [NUM_LINKS*LOOKUP_W-1:0]    lkup_data,

    // West translated requests
    output logic [NUM_LINKS-1:0]             xreq_valid,
    input  logic [NUM_LINKS-1:0]             xreq_ready,
    output logic [NUM_LINKS*XREQ_W-1:0]      xreq_data,

    // West ATS requests
    output logic [NUM_LINKS-1:0]             atsreq_valid,
    output logic [NUM_LINKS*ATSREQ_W-1:0]    atsreq_data,
    input  logic [NUM_LINKS-1:0]             atsreq_np_credit,
    input  logic [NUM_LINKS-1:0]             atsreq_p_credit,

    // West completions and invalidations
    input  logic [NUM_LINKS-1:0]             atscpl_valid,
    input  logic [NUM_LINKS*ATSCPL_W-1:0]    atscpl_data,
    output logic [NUM_LINKS-1:0]             atscpl_credit,

    // South register port
    input  logic                             reg_req,
    input  logic                             reg_write,
    input  logic [15:0]                      reg_addr,
    input  logic [31:0]                      reg_wdata,
    output logic                             reg_ack,
    output logic [31:0]                      reg_rdata,

    // Scan
    input  logic                             scan_en,
    input  logic                             test_mode,
    input  logic [2*NUM_BANKS+3:0]           scan_in,
    output logic [2*NUM_BANKS+3:0]           scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic                 east_async_rst_n;
    logic [NUM_LINKS-1:0] west_async_rst_n;
    logic                 east_rst_n;
    logic                 west_rst_n;
    logic                 core_handshake_rst_n;
    logic [NUM_BANKS-1:0] bank_rst_n;
    logic                 mgmt_async_rst_n;
    logic                 mgmt_handshake_rst_n;

    atc_reset_tree #(
        .NUM_BANKS (NUM_BANKS),
        .NUM_LINKS (NUM_LINKS)
    ) u_reset_tree (
        .clk                  (clk),
        .mgmt_clk             (mgmt_clk),
        .rst_n                (rst_n),
        .mgmt_rst_n           (mgmt_rst_n),
        .test_mode            (test_mode),
        .east_async_rst_n     (east_async_rst_n),
        .west_async_rst_n     (west_async_rst_n),
        .east_rst_n           (east_rst_n),
        .west_rst_n           (west_rst_n),
        .core_handshake_rst_n (core_handshake_rst_n),
        .bank_rst_n           (bank_rst_n),
        .mgmt_async_rst_n     (mgmt_async_rst_n),
        .mgmt_handshake_rst_n (mgmt_handshake_rst_n)
    );

    // Clock gates are held open in shift and in test mode
    logic gate_test_enable;

    assign gate_test_enable = scan_en | test_mode;

    // ------------------------------------------------------------------------
    // Bank signals
    // ------------------------------------------------------------------------
    logic [NUM_BANKS-1:0]                req_valid;
    logic [NUM_BANKS-1:0]                req_op;
    logic [NUM_BANKS-1:0][1:0]           req_link;
    logic [NUM_BANKS-1:0][7:0]           req_set;
    logic [NUM_BANKS-1:0][LOOKUP_W-1:0]  req_lookup;

    logic [NUM_BANKS-1:0]                fil_valid;
    logic [1:0]                          fil_kind;
    logic [1:0]                          fil_link;
    logic [7:0]                          fil_set;
    logic [ATSCPL_W-1:0]                 fil_data;
    logic [NUM_BANKS-1:0]                fil_ret_credit;
    logic [NUM_BANKS-1:0][NUM_LINKS-1:0] fil_ats_credit;

    logic [NUM_BANKS-1:0]                rsp_valid;
    logic [NUM_BANKS-1:0][1:0]           rsp_kind;
    logic [NUM_BANKS-1:0][1:0]           rsp_link;
    logic [NUM_BANKS-1:0][XREQ_W-1:0]    rsp_data;
    logic [NUM_BANKS-1:0]                rsp_fill_pop;

    logic [NUM_BANKS-1:0]                crd_pop;
    logic [NUM_BANKS-1:0]                crd_release_valid;
    logic [NUM_BANKS-1:0][1:0]           crd_release_link;
    logic [NUM_BANKS-1:0]                crd_park_valid;
    logic [NUM_BANKS-1:0][1:0]           crd_park_link;
    logic [NUM_BANKS-1:0][NUM_LINKS-1:0] crd_ready;
    logic [NUM_BANKS-1:0]                crd_init_done;

    logic [NUM_BANKS-1:0]                evt_corrected;
    logic [NUM_BANKS-1:0]                evt_uncorrectable;
    logic [NUM_BANKS-1:0]                evt_parity;
    logic [NUM_BANKS-1:0]                evt_drop_valid;
    logic [NUM_BANKS-1:0][1:0]           evt_drop_link;

    // ------------------------------------------------------------------------
    // Bank initialization
    // ------------------------------------------------------------------------
    // Each end of the spine keeps its own registered copy of the ready flag
    logic [NUM_BANKS-1:0] init_done_q;
    logic                 all_init_done;
    logic                 east_banks_ready;
    logic                 west_banks_ready;

    assign all_init_done = &init_done_q;

    always_ff @(posedge clk) begin
        if (!west_rst_n) begin
            init_done_q      <= '0;
            west_banks_ready <= 1'b0;
        end else begin
            init_done_q      <= crd_init_done;
            west_banks_ready <= all_init_done;
        end
    end

    always_ff @(posedge clk) begin
        if (!east_rst_n) begin
            east_banks_ready <= 1'b0;
        end else begin
            east_banks_ready <= all_init_done;
        end
    end

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------
    logic [NUM_LINKS-1:0]                oldest_valid;
    logic [NUM_LINKS-1:0][NUM_BANKS-1:0] oldest_bank;
    logic [NUM_LINKS-1:0][7:0]           oldest_set;
    logic [NUM_LINKS-1:0][LOOKUP_W-1:0]  oldest_lookup;
    logic [NUM_LINKS-1:0]                second_valid;
    logic [NUM_LINKS-1:0][NUM_BANKS-1:0] second_bank;
    logic [NUM_LINKS-1:0][7:0]           second_set;
    logic [NUM_LINKS-1:0][LOOKUP_W-1:0]  second_lookup;
    logic [NUM_LINKS-1:0]                pop_oldest;
    logic [NUM_LINKS-1:0]                pop_second;

    for (genvar l = 0; l < NUM_LINKS; l++) begin : g_ingress
        atc_ingress #(
            .LINK      (l),
            .NUM_BANKS (NUM_BANKS)
        ) u_ingress (
            .clk           (clk),
            .rst_n         (east_rst_n),
            .port_rst_n    (east_async_rst_n),
            .test_enable   (gate_test_enable),
            .banks_ready   (east_banks_ready),
            .lkup_valid    (lkup_valid[l]),
            .lkup_ready    (lkup_ready[l]),
            .lkup_data     (lkup_data[l*LOOKUP_W +: LOOKUP_W]),
            .oldest_valid  (oldest_valid[l]),
            .oldest_bank   (oldest_bank[l]),
            .oldest_set    (oldest_set[l]),
            .oldest_lookup (oldest_lookup[l]),
            .second_valid  (second_valid[l]),
            .second_bank   (second_bank[l]),
            .second_set    (second_set[l]),
            .second_lookup (second_lookup[l]),
            .pop_oldest    (pop_oldest[l]),
            .pop_second    (pop_second[l])
        );
    end

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------
    logic [NUM_LINKS-1:0]                link_release;
    logic [NUM_LINKS-1:0][NUM_BANKS-1:0] issue_bank;
    logic [NUM_LINKS-1:0]                issue_op;
    logic [NUM_LINKS-1:0][7:0]           issue_set;
    logic [NUM_LINKS-1:0][LOOKUP_W-1:0]  issue_lookup;

    atc_issue #(
        .NUM_BANKS (NUM_BANKS)
    ) u_issue (
        .clk               (clk),
        .rst_n             (east_rst_n),
        .oldest_valid      (oldest_valid),
        .oldest_bank       (oldest_bank),
        .oldest_set        (oldest_set),
        .oldest_lookup     (oldest_lookup),
        .second_valid      (second_valid),
        .second_bank       (second_bank),
        .second_set        (second_set),
        .second_lookup     (second_lookup),
        .pop_oldest        (pop_oldest),
        .pop_second        (pop_second),
        .crd_pop           (crd_pop),
        .crd_release_valid (crd_release_valid),
        .crd_release_link  (crd_release_link),
        .crd_park_valid    (crd_park_valid),
        .crd_park_link     (crd_park_link),
        .crd_ready         (crd_ready),
        .link_release      (link_release),
        .issue_bank        (issue_bank),
        .issue_op          (issue_op),
        .issue_set         (issue_set),
        .issue_lookup      (issue_lookup)
    );

    // ------------------------------------------------------------------------
    // Request select beside each partition
    // ------------------------------------------------------------------------
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_select
        logic [NUM_LINKS-1:0] link_select;

        for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
            assign link_select[l] = issue_bank[l][b];
        end

        atc_request_select u_select (
            .link_select  (link_select),
            .issue_op     (issue_op),
            .issue_set    (issue_set),
            .issue_lookup (issue_lookup),
            .req_valid    (req_valid[b]),
            .req_op       (req_op[b]),
            .req_link     (req_link[b]),
            .req_set      (req_set[b]),
            .req_lookup   (req_lookup[b])
        );
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
        atc_bank u_bank (
            .clk               (clk),
            .rst_n             (bank_rst_n[b]),
            .req_valid         (req_valid[b]),
            .req_op            (req_op[b]),
            .req_link          (req_link[b]),
            .req_set           (req_set[b]),
            .req_lookup        (req_lookup[b]),
            .fil_valid         (fil_valid[b]),
            .fil_kind          (fil_kind),
            .fil_link          (fil_link),
            .fil_set           (fil_set),
            .fil_data          (fil_data),
            .fil_ret_credit    (fil_ret_credit[b]),
            .fil_ats_credit    (fil_ats_credit[b]),
            .rsp_valid         (rsp_valid[b]),
            .rsp_kind          (rsp_kind[b]),
            .rsp_link          (rsp_link[b]),
            .rsp_data          (rsp_data[b]),
            .rsp_fill_pop      (rsp_fill_pop[b]),
            .crd_pop           (crd_pop[b]),
            .crd_release_valid (crd_release_valid[b]),
            .crd_release_link  (crd_release_link[b]),
            .crd_park_valid    (crd_park_valid[b]),
            .crd_park_link     (crd_park_link[b]),
            .crd_ready         (crd_ready[b]),
            .crd_init_done     (crd_init_done[b]),
            .evt_corrected     (evt_corrected[b]),
            .evt_uncorrectable (evt_uncorrectable[b]),
            .evt_parity        (evt_parity[b]),
            .evt_drop_valid    (evt_drop_valid[b]),
            .evt_drop_link     (evt_drop_link[b]),
            .scan_en           (scan_en),
            .test_mode         (test_mode),
            .scan_in           (scan_in[2*b +: 2]),
            .scan_out          (scan_out[2*b +: 2])
        );
    end

    // The top's own chains are stitched between these pins by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] top_scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    assign top_scan_in                = scan_in[2*NUM_BANKS +: 4];
    assign scan_out[2*NUM_BANKS +: 4] = '0;

    // ------------------------------------------------------------------------
    // Return columns
    // ------------------------------------------------------------------------
    // Column c holds the return buffers and ATS slots of banks c and
    // c + NUM_COLUMNS. The arbiters stay at the west end and send registered
    // grants east, so the status crosses the spine in one cycle and the
    // grants in the next. Each column registers its share of every link's
    // word and ORs it into the word from its east neighbour, so one word per
    // link crosses each cut, in the cycle after the take.
    localparam int NUM_COLUMNS = NUM_BANKS / 2;

    logic [NUM_BANKS-1:0]                      ats_valid;
    logic [NUM_BANKS-1:0][1:0]                 ats_link;
    logic [NUM_BANKS-1:0][2:0]                 view_valid;
    logic [NUM_BANKS-1:0][2:0]                 view_marker;
    logic [NUM_BANKS-1:0][2:0][1:0]            view_link;
    logic [NUM_BANKS-1:0]                      head_marker;
    logic [NUM_LINKS-1:0][NUM_BANKS-1:0]       head_grant;
    logic [NUM_LINKS-1:0][NUM_BANKS-1:0]       next_grant;
    logic [NUM_LINKS-1:0]                      granted;
    logic [NUM_LINKS-1:0][NUM_BANKS-1:0]       slot_pick;
    logic [NUM_COLUMNS:0][NUM_LINKS-1:0][71:0] return_word;
    logic [NUM_COLUMNS:0][NUM_LINKS-1:0][68:1] ats_word;

    // Nothing enters the east end
    assign return_word[NUM_COLUMNS] = '0;
    assign ats_word[NUM_COLUMNS]    = '0;

    for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
        localparam int LOWER = c;
        localparam int UPPER = c + NUM_COLUMNS;

        logic [NUM_LINKS-1:0][1:0] column_head_grant;
        logic [NUM_LINKS-1:0][1:0] column_next_grant;
        logic [NUM_LINKS-1:0][1:0] column_slot_pick;

        for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
            assign column_head_grant[l] = {head_grant[l][UPPER], head_grant[l][LOWER]};
            assign column_next_grant[l] = {next_grant[l][UPPER], next_grant[l][LOWER]};
            assign column_slot_pick[l]  = {slot_pick[l][UPPER], slot_pick[l][LOWER]};
        end

        atc_return_column u_column (
            .clk              (clk),
            .rst_n            (west_rst_n),
            .test_enable      (gate_test_enable),
            .rsp_valid        ({rsp_valid[UPPER], rsp_valid[LOWER]}),
            .rsp_kind         ({rsp_kind[UPPER], rsp_kind[LOWER]}),
            .rsp_link         ({rsp_link[UPPER], rsp_link[LOWER]}),
            .rsp_data         ({rsp_data[UPPER][71:0], rsp_data[LOWER][71:0]}),
            .ret_credit       ({fil_ret_credit[UPPER], fil_ret_credit[LOWER]}),
            .ats_valid        ({ats_valid[UPPER], ats_valid[LOWER]}),
            .ats_link         ({ats_link[UPPER], ats_link[LOWER]}),
            .view_valid       ({view_valid[UPPER], view_valid[LOWER]}),
            .view_marker      ({view_marker[UPPER], view_marker[LOWER]}),
            .view_link        ({view_link[UPPER], view_link[LOWER]}),
            .head_marker      ({head_marker[UPPER], head_marker[LOWER]}),
            .head_grant       (column_head_grant),
            .next_grant       (column_next_grant),
            .slot_pick        (column_slot_pick),
            .return_from_east (return_word[c+1]),
            .return_to_west   (return_word[c]),
            .ats_from_east    (ats_word[c+1]),
            .ats_to_west      (ats_word[c])
        );
    end

    atc_return_arbiter #(
        .NUM_BANKS (NUM_BANKS)
    ) u_return_arbiter (
        .clk         (clk),
        .rst_n       (west_rst_n),
        .view_valid  (view_valid),
        .view_marker (view_marker),
        .view_link   (view_link),
        .head_grant  (head_grant),
        .next_grant  (next_grant),
        .granted     (granted)
    );

    // ------------------------------------------------------------------------
    // West links
    // ------------------------------------------------------------------------
    logic [NUM_LINKS-1:0]                inbound_valid;
    logic [NUM_LINKS-1:0]                inbound_walk;
    logic [NUM_LINKS-1:0][ATSCPL_W-1:0]  inbound_data;
    logic [NUM_LINKS-1:0][NUM_BANKS-1:0] inbound_bank;
    logic [NUM_LINKS-1:0][7:0]           inbound_set;
    logic [NUM_LINKS-1:0]                inbound_pop;
    logic [NUM_LINKS-1:0]                walk_busy;
    logic [NUM_LINKS-1:0]                drain_full;
    logic [NUM_LINKS-1:0]                walk_start;

    for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
        logic [5:0]           enqueue_count;
        logic [5:0]           sent_count;
        logic [NUM_BANKS-1:0] marker;
        logic                 inv_valid;
        logic [7:0]           inv_function;
        logic [4:0]           inv_itag;
        logic                 inv_sent;
        logic [NUM_BANKS-1:0] ats_credit;

        atc_link_queue u_link_queue (
            .clk           (clk),
            .rst_n         (west_rst_n),
            .port_rst_n    (west_async_rst_n[l]),
            .test_enable   (gate_test_enable),
            .granted       (granted[l]),
            .push_data     (return_word[0][l]),
            .xreq_valid    (xreq_valid[l]),
            .xreq_ready    (xreq_ready[l]),
            .xreq_data     (xreq_data[l*XREQ_W +: XREQ_W]),
            .release_pulse (link_release[l]),
            .enqueue_count (enqueue_count),
            .sent_count    (sent_count)
        );

        atc_ats_request #(
            .LINK      (l),
            .NUM_BANKS (NUM_BANKS)
        ) u_ats_request (
            .clk              (clk),
            .rst_n            (west_rst_n),
            .port_rst_n       (west_async_rst_n[l]),
            .ats_valid        (ats_valid),
            .ats_link         (ats_link),
            .pick             (slot_pick[l]),
            .picked_data      (ats_word[0][l]),
            .bank_credit      (ats_credit),
            .inv_valid        (inv_valid),
            .inv_function     (inv_function),
            .inv_itag         (inv_itag),
            .inv_sent         (inv_sent),
            .atsreq_valid     (atsreq_valid[l]),
            .atsreq_data      (atsreq_data[l*ATSREQ_W +: ATSREQ_W]),
            .atsreq_np_credit (atsreq_np_credit[l]),
            .atsreq_p_credit  (atsreq_p_credit[l])
        );

        for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
            assign marker[b]            = head_marker[b] & (view_link[b][0] == 2'(l));
            assign fil_ats_credit[b][l] = ats_credit[b];
        end

        atc_inval_engine #(
            .NUM_BANKS (NUM_BANKS)
        ) u_inval_engine (
            .clk            (clk),
            .rst_n          (west_rst_n),
            .test_enable    (gate_test_enable),
            .walk_start     (walk_start[l]),
            .start_function (inbound_data[l][CP_FUNC_LSB +: 8]),
            .start_itag     (inbound_data[l][IV_ITAG_LSB +: 5]),
            .walk_busy      (walk_busy[l]),
            .drain_full     (drain_full[l]),
            .marker         (marker),
            .enqueue_count  (enqueue_count),
            .sent_count     (sent_count),
            .inv_valid      (inv_valid),
            .inv_function   (inv_function),
            .inv_itag       (inv_itag),
            .inv_sent       (inv_sent)
        );

        atc_inbound #(
            .LINK      (l),
            .NUM_BANKS (NUM_BANKS)
        ) u_inbound (
            .clk           (clk),
            .rst_n         (west_rst_n),
            .port_rst_n    (west_async_rst_n[l]),
            .test_enable   (gate_test_enable),
            .banks_ready   (west_banks_ready),
            .atscpl_valid  (atscpl_valid[l]),
            .atscpl_data   (atscpl_data[l*ATSCPL_W +: ATSCPL_W]),
            .atscpl_credit (atscpl_credit[l]),
            .head_valid    (inbound_valid[l]),
            .head_walk     (inbound_walk[l]),
            .head_data     (inbound_data[l]),
            .head_bank     (inbound_bank[l]),
            .head_set      (inbound_set[l]),
            .pop           (inbound_pop[l])
        );
    end

    // ------------------------------------------------------------------------
    // Fill and walk arbiter
    // ------------------------------------------------------------------------
    logic [NUM_BANKS-1:0]      inject_valid;
    logic [NUM_BANKS-1:0][2:0] inject_control;
    logic [NUM_BANKS-1:0]      inject_taken;

    atc_fill_arbiter #(
        .NUM_BANKS (NUM_BANKS)
    ) u_fill_arbiter (
        .clk            (clk),
        .rst_n          (west_rst_n),
        .banks_ready    (west_banks_ready),
        .head_valid     (inbound_valid),
        .head_walk      (inbound_walk),
        .head_data      (inbound_data),
        .head_bank      (inbound_bank),
        .head_set       (inbound_set),
        .head_pop       (inbound_pop),
        .walk_busy      (walk_busy),
        .drain_full     (drain_full),
        .walk_start     (walk_start),
        .inject_valid   (inject_valid),
        .inject_control (inject_control),
        .inject_taken   (inject_taken),
        .fill_pop       (rsp_fill_pop),
        .fil_valid      (fil_valid),
        .fil_kind       (fil_kind),
        .fil_link       (fil_link),
        .fil_set        (fil_set),
        .fil_data       (fil_data)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    logic        request_toggle;
    logic        hold_write;
    logic [15:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        ack_toggle;
    logic [31:0] core_rdata;

    atc_reg_mgmt u_reg_mgmt (
        .mgmt_clk        (mgmt_clk),
        .handshake_rst_n (mgmt_handshake_rst_n),
        .async_rst_n     (mgmt_async_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .request_toggle  (request_toggle),
        .hold_write      (hold_write),
        .hold_addr       (hold_addr),
        .hold_wdata      (hold_wdata),
        .ack_toggle      (ack_toggle),
        .core_rdata      (core_rdata)
    );

    atc_reg_core #(
        .NUM_BANKS (NUM_BANKS)
    ) u_reg_core (
        .clk               (clk),
        .rst_n             (west_rst_n),
        .handshake_rst_n   (core_handshake_rst_n),
        .banks_ready       (west_banks_ready),
        .request_toggle    (request_toggle),
        .hold_write        (hold_write),
        .hold_addr         (hold_addr),
        .hold_wdata        (hold_wdata),
        .ack_toggle        (ack_toggle),
        .core_rdata        (core_rdata),
        .evt_corrected     (evt_corrected),
        .evt_uncorrectable (evt_uncorrectable),
        .evt_parity        (evt_parity),
        .evt_drop_valid    (evt_drop_valid),
        .evt_drop_link     (evt_drop_link),
        .inject_valid      (inject_valid),
        .inject_control    (inject_control),
        .inject_taken      (inject_taken)
    );

endmodule
