// ============================================================================
// atc_ats_request.sv: ATS slot pick and output of one link
// ============================================================================

module atc_ats_request
    import atc_pkg::*;
#(
    parameter int LINK      = 0,
    parameter int NUM_BANKS = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        port_rst_n,

    // Slots in the return columns
    input  logic [NUM_BANKS-1:0]        ats_valid,
    input  logic [NUM_BANKS-1:0][1:0]   ats_link,
    output logic [NUM_BANKS-1:0]        pick,
    input  logic [68:1]                 picked_data,
    output logic [NUM_BANKS-1:0]        bank_credit,

    // Invalidation completion from the drain queue
    input  logic                        inv_valid,
    input  logic [7:0]                  inv_function,
    input  logic [4:0]                  inv_itag,
    output logic                        inv_sent,

    // West port
    output logic                        atsreq_valid,
    output logic [ATSREQ_W-1:0]         atsreq_data,
    input  logic                        atsreq_np_credit,
    input  logic                        atsreq_p_credit
);

    logic [NUM_BANKS-1:0]       slot_valid;
    logic [NUM_BANKS-1:0]       arrival;
    logic [NUM_BANKS-1:0]       choice;
    logic [NUM_BANKS-1:0]       last_pick;

    logic                       np_credit_q;
    logic                       p_credit_q;
    logic [5:0]                 np_count;
    logic [5:0]                 p_count;
    logic                       completion_ready;
    logic                       send_completion;
    logic                       send_request;
    logic                       request_q;
    logic                       word_due;
    logic [ATSREQ_W-1:0]        completion_word;

    logic                       output_valid;
    logic [ATSREQ_W-1:0]        output_data;

    // ------------------------------------------------------------------------
    // Slot flags
    // ------------------------------------------------------------------------
    // The slot data stand in the return columns, which load them on the same
    // arrival. The pick is registered here and sent east in the next cycle,
    // and the columns return the picked slot's data a cycle after that.
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_slot
        assign arrival[b] = ats_valid[b] & (ats_link[b] == 2'(LINK));
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= '0;
        end else begin
            slot_valid <= (slot_valid & ~({NUM_BANKS{send_request}} & choice)) | arrival;
        end
    end

    // ------------------------------------------------------------------------
    // Slot pick
    // ------------------------------------------------------------------------
    always_comb begin
        logic [NUM_BANKS-1:0] above;
        logic [NUM_BANKS-1:0] upper;
        logic                 found;
        above = '0;
        for (int b = 1; b < NUM_BANKS; b++) begin
            above[b] = above[b-1] | last_pick[b-1];
        end
        upper  = slot_valid & above;
        choice = '0;
        found  = 1'b0;
        for (int b = 0; b < NUM_BANKS; b++) begin
            if (upper[b] && !found) begin
                choice[b] = 1'b1;
                found     = 1'b1;
            end
        end
        for (int b = 0; b < NUM_BANKS; b++) begin
            if (slot_valid[b] && !found) begin
                choice[b] = 1'b1;
                found     = 1'b1;
            end
        end
    end

    // Only a sent pick goes to the columns, so their stations clock only then
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick      <= '0;
            last_pick <= '0;
        end else begin
            pick <= {NUM_BANKS{send_request}} & choice;
            if (send_request) begin
                last_pick <= choice;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outbound credits
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            np_credit_q <= 1'b0;
            p_credit_q  <= 1'b0;
            np_count    <= '0;
            p_count     <= '0;
        end else begin
            np_credit_q <= atsreq_np_credit;
            p_credit_q  <= atsreq_p_credit;
            np_count    <= np_count + 6'(np_credit_q) - 6'(send_request);
            p_count     <= p_count + 6'(p_credit_q) - 6'(send_completion);
        end
    end

    // ------------------------------------------------------------------------
    // Output select
    // ------------------------------------------------------------------------
    // Invalidation completions are posted and go first on their own credit.
    // A picked slot's word takes the output register two cycles after the
    // pick, so a completion that is ready then waits one cycle. No request is
    // picked while a completion is ready, which keeps completions first.
    assign completion_ready = inv_valid & (p_count != '0);
    assign send_completion  = completion_ready & ~word_due;
    assign send_request     = ~completion_ready & (np_count != '0) & (|slot_valid);
    assign inv_sent         = send_completion;

    always_comb begin
        completion_word               = '0;
        completion_word[0]            = 1'b1;
        completion_word[8:1]          = inv_function;
        completion_word[9 + inv_itag] = 1'b1;
        completion_word[43:41]        = 3'd1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            request_q    <= 1'b0;
            word_due     <= 1'b0;
            bank_credit  <= '0;
        end else begin
            output_valid <= send_completion | word_due;
            request_q    <= send_request;
            word_due     <= request_q;
            bank_credit  <= pick;
        end
    end

    always_ff @(posedge clk) begin
        if (send_completion) begin
            output_data <= completion_word;
        end else if (word_due) begin
            output_data <= {3'b0, picked_data, 1'b0};
        end
    end

    assign atsreq_valid = output_valid & port_rst_n;
    assign atsreq_data  = output_data;

endmodule
