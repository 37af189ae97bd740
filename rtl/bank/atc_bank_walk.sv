// ============================================================================
// atc_bank_walk.sv: invalidation walk sequencer
// ============================================================================

module atc_bank_walk (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       init_done,
    input  logic       head_walk,
    input  logic       issue_walk,
    input  logic       last_done,
    output logic       walk_start,
    output logic       walk_valid,
    output logic [7:0] walk_set,
    output logic       walk_last,
    output logic       walk_urgent,
    output logic       walk_done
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
