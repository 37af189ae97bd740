// ============================================================================
// atc_bank_walk.sv: invalidation walk sequencer
// ============================================================================

module atc_bank_walk
    import atc_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,
    input  logic                init_done,
    input  logic                head_walk,
    input  logic [ATSCPL_W-1:0] head_data,
    input  logic                issue_walk,
    input  logic                last_done,
    output logic                walk_start,
    output logic                walk_valid,
    output logic [7:0]          walk_set,
    output logic                walk_last,
    output logic                walk_urgent,
    output logic                walk_done,

    // Invalidation under walk
    output logic [7:0]          walk_function,
    output logic                walk_pasid_valid,
    output logic [19:0]         walk_pasid,
    output logic                walk_global,
    output logic [35:0]         walk_page,
    output logic [35:0]         walk_page_mask
);

    logic       active;
    logic       issued_all;
    logic [1:0] waited;

    assign walk_start  = head_walk && init_done && !active;
    assign walk_valid  = active && !issued_all;
    assign walk_urgent = (waited == 2'd3);
    assign walk_done   = last_done;

    // ------------------------------------------------------------------------
    // Set counter
    // ------------------------------------------------------------------------
    // The last set is flagged a cycle ahead, since the flag gates issue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active     <= 1'b0;
            issued_all <= 1'b0;
            walk_set   <= '0;
            walk_last  <= 1'b0;
        end else begin
            if (walk_start) begin
                active     <= 1'b1;
                issued_all <= 1'b0;
                walk_set   <= '0;
                walk_last  <= 1'b0;
            end else if (last_done) begin
                active <= 1'b0;
            end else if (issue_walk) begin
                walk_set  <= walk_set + 8'd1;
                walk_last <= (walk_set == 8'hfe);
                if (walk_last) begin
                    issued_all <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Invalidation fields, held for the whole walk
    // ------------------------------------------------------------------------
    // The range is turned into a page mask once, at the start, to keep the
    // per-way compare short
    logic [5:0]  range;
    logic [35:0] range_mask;
    logic        command_clk;

    assign range = head_data[IV_RANGE_LSB +: 6];

    for (genvar index = 0; index < 36; index++) begin : g_range
        assign range_mask[index] = (6'(index) >= range);
    end

    atc_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (walk_start),
        .test_enable (test_enable),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        walk_function    <= head_data[CP_FUNC_LSB +: 8];
        walk_pasid_valid <= head_data[CP_PASID_V];
        walk_pasid       <= head_data[CP_PASID_LSB +: 20];
        walk_global      <= head_data[IV_GLOBAL];
        walk_page        <= head_data[IV_PAGE_LSB +: 36];
        walk_page_mask   <= range_mask;
    end

    // ------------------------------------------------------------------------
    // Guaranteed share: a read of the walk at least every fourth cycle
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waited <= '0;
        end else if (!walk_valid || issue_walk) begin
            waited <= '0;
        end else if (!walk_urgent) begin
            waited <= waited + 2'd1;
        end
    end

endmodule
