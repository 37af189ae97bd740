// ============================================================================
// atc_bank_output.sv: bank output register and array write command
// ============================================================================

module atc_bank_output
    import atc_pkg::*;
(
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           test_enable,

    // Outcome at the compare register
    input  logic                           s2_valid,
    input  logic                           s2_responder,
    input  logic [1:0]                     s2_link,
    input  logic [7:0]                     s2_set,
    input  logic [NUM_WAYS-1:0][TAG_W-1:0] s2_tag,
    input  logic                           response_valid,
    input  logic [1:0]                     response_kind,
    input  logic [XREQ_W-1:0]              response_data,
    input  logic                           release_valid,
    input  logic                           park_credit,
    input  logic                           event_corrected,
    input  logic [2:0]                     event_uncorrectable,
    input  logic [2:0]                     event_parity,
    input  logic                           event_drop,
    input  logic                           write_valid,
    input  logic [1:0]                     write_tag,
    input  logic [NUM_WAYS-1:0]            write_tag_new,
    input  logic [NUM_WAYS-1:0]            write_tag_zero,
    input  logic [TAG_W-1:0]               write_new_tag,
    input  logic [NUM_WAYS-1:0]            write_xlat,
    input  logic [XL_W-1:0]                write_xlat_data,

    // ATS request waiting for an output slot
    input  logic                           ats_valid,
    input  logic [1:0]                     ats_link,
    input  logic [ATSREQ_W-1:0]            ats_data,
    output logic                           ats_taken,

    // Ports
    output logic                           rsp_valid,
    output logic [1:0]                     rsp_kind,
    output logic [1:0]                     rsp_link,
    output logic [XREQ_W-1:0]              rsp_data,
    output logic                           crd_release_valid,
    output logic [1:0]                     crd_release_link,
    output logic                           crd_park_valid,
    output logic [1:0]                     crd_park_link,
    output logic                           evt_corrected,
    output logic                           evt_uncorrectable,
    output logic                           evt_parity,
    output logic                           evt_drop_valid,
    output logic [1:0]                     evt_drop_link,

    // Array write, applied at the next edge
    output logic                           s3_write_valid,
    output logic [7:0]                     s3_write_set,
    output logic [1:0]                     s3_write_tag,
    output logic [1:0][127:0]              s3_write_tag_data,
    output logic [NUM_WAYS-1:0]            s3_write_xlat,
    output logic [XL_W-1:0]                s3_write_xlat_data
);

    // ------------------------------------------------------------------------
    // Response or ATS request
    // ------------------------------------------------------------------------
    // An op that may respond holds the output slot whether it responds or not,
    // so the choice needs no late decision
    assign ats_taken = ats_valid && !s2_responder;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_kind  <= '0;
            rsp_link  <= '0;
            rsp_data  <= '0;
        end else if (s2_responder) begin
            rsp_valid <= response_valid;
            rsp_kind  <= response_kind;
            rsp_link  <= s2_link;
            rsp_data  <= response_data;
        end else begin
            rsp_valid <= ats_valid;
            rsp_kind  <= RSP_ATSREQ;
            rsp_link  <= ats_link;
            rsp_data  <= XREQ_W'(ats_data);
        end
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            crd_release_valid <= 1'b0;
            crd_release_link  <= '0;
            crd_park_valid    <= 1'b0;
            crd_park_link     <= '0;
        end else begin
            crd_release_valid <= release_valid;
            crd_release_link  <= s2_link;
            crd_park_valid    <= park_credit;
            crd_park_link     <= s2_link;
        end
    end

    // ------------------------------------------------------------------------
    // Events: one pulse per way, so counts wait their turn
    // ------------------------------------------------------------------------
    logic [2:0] parity_new;
    logic [2:0] lost_new;
    logic [3:0] parity_owed;
    logic [3:0] lost_owed;
    logic [4:0] parity_total;
    logic [4:0] lost_total;

    // Counts are registered before they join the backlog
    assign parity_total = 5'(parity_owed) + 5'(parity_new);
    assign lost_total   = 5'(lost_owed) + 5'(lost_new);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            parity_new        <= '0;
            lost_new          <= '0;
            parity_owed       <= '0;
            lost_owed         <= '0;
            evt_parity        <= 1'b0;
            evt_uncorrectable <= 1'b0;
            evt_corrected     <= 1'b0;
            evt_drop_valid    <= 1'b0;
            evt_drop_link     <= '0;
        end else begin
            parity_new        <= event_parity;
            lost_new          <= event_uncorrectable;
            evt_parity        <= (parity_total != 5'd0);
            evt_uncorrectable <= (lost_total != 5'd0);
            evt_corrected     <= event_corrected;
            evt_drop_valid    <= event_drop;
            evt_drop_link     <= s2_link;
            if (parity_total > 5'd16) begin
                parity_owed <= 4'd15;
            end else if (parity_total != 5'd0) begin
                parity_owed <= 4'(parity_total - 5'd1);
            end
            if (lost_total > 5'd16) begin
                lost_owed <= 4'd15;
            end else if (lost_total != 5'd0) begin
                lost_owed <= 4'(lost_total - 5'd1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Array write command
    // ------------------------------------------------------------------------
    // The words read by the op are held here and merged with the new tag on
    // the way to the array, which keeps the wide merge off the decision path.
    logic                           write_clk;
    logic [NUM_WAYS-1:0]            tag_new;
    logic [NUM_WAYS-1:0]            tag_zero;
    logic [TAG_W-1:0]               new_tag;
    logic [NUM_WAYS-1:0][TAG_W-1:0] old_tag;
    logic [NUM_WAYS-1:0][TAG_W-1:0] merged_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_write_valid <= 1'b0;
            s3_write_tag   <= '0;
            s3_write_xlat  <= '0;
            tag_new        <= '0;
            tag_zero       <= '0;
        end else begin
            s3_write_valid <= write_valid;
            s3_write_tag   <= write_tag;
            s3_write_xlat  <= write_xlat;
            tag_new        <= write_tag_new;
            tag_zero       <= write_tag_zero;
        end
    end

    atc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        s3_write_set       <= s2_set;
        s3_write_xlat_data <= write_xlat_data;
        new_tag            <= write_new_tag;
        old_tag            <= s2_tag;
    end

    for (genvar way = 0; way < NUM_WAYS; way++) begin : g_merge
        assign merged_tag[way] = tag_new[way]  ? new_tag :
                                 tag_zero[way] ? '0      :
                                                 old_tag[way];
    end

    assign s3_write_tag_data[0] = {merged_tag[1], merged_tag[0]};
    assign s3_write_tag_data[1] = {merged_tag[3], merged_tag[2]};

endmodule
