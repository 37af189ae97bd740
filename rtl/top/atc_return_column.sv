// ============================================================================
// atc_return_column.sv: return buffers and ATS slots of one column
// ============================================================================

module atc_return_column
    import atc_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             test_enable,

    // Return buses of the column's lower and upper bank
    input  logic [1:0]                       rsp_valid,
    input  logic [1:0][1:0]                  rsp_kind,
    input  logic [1:0][1:0]                  rsp_link,
    input  logic [1:0][71:0]                 rsp_data,
    output logic [1:0]                       ret_credit,

    // Status to the arbiters at the west end
    output logic [1:0]                       ats_valid,
    output logic [1:0][1:0]                  ats_link,
    output logic [1:0][2:0]                  view_valid,
    output logic [1:0][2:0]                  view_marker,
    output logic [1:0][2:0][1:0]             view_link,
    output logic [1:0]                       head_marker,

    // Registered grants and slot picks from the west end
    input  logic [NUM_LINKS-1:0][1:0]        head_grant,
    input  logic [NUM_LINKS-1:0][1:0]        next_grant,
    input  logic [NUM_LINKS-1:0][1:0]        slot_pick,

    // Registered words of each link, merged from east to west
    input  logic [NUM_LINKS-1:0][71:0]       return_from_east,
    output logic [NUM_LINKS-1:0][71:0]       return_to_west,
    input  logic [NUM_LINKS-1:0][68:1]       ats_from_east,
    output logic [NUM_LINKS-1:0][68:1]       ats_to_west
);

    logic [1:0][71:0] head_data;
    logic [1:0][71:0] next_data;
    logic [1:0][68:1] ats_data;

    // ------------------------------------------------------------------------
    // Return buffers
    // ------------------------------------------------------------------------
    // Row 0 is the lower bank of the column and row 1 the upper
    for (genvar r = 0; r < 2; r++) begin : g_row
        logic [NUM_LINKS-1:0] link_head_grant;
        logic [NUM_LINKS-1:0] link_next_grant;

        for (genvar l = 0; l < NUM_LINKS; l++) begin : g_grant
            assign link_head_grant[l] = head_grant[l][r];
            assign link_next_grant[l] = next_grant[l][r];
        end

        atc_return_buffer u_return (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .rsp_valid   (rsp_valid[r]),
            .rsp_kind    (rsp_kind[r]),
            .rsp_link    (rsp_link[r]),
            .rsp_data    (rsp_data[r]),
            .ret_credit  (ret_credit[r]),
            .ats_valid   (ats_valid[r]),
            .ats_link    (ats_link[r]),
            .ats_data    (ats_data[r]),
            .view_valid  (view_valid[r]),
            .view_marker (view_marker[r]),
            .view_link   (view_link[r]),
            .head_marker (head_marker[r]),
            .head_data   (head_data[r]),
            .head_take   (|link_head_grant),
            .next_data   (next_data[r]),
            .next_take   (|link_next_grant)
        );
    end

    // ------------------------------------------------------------------------
    // Link words
    // ------------------------------------------------------------------------
    // Each link's slot holds one request of its bank, matching the bank's
    // single request credit. The column registers its own share of each
    // grant and pick at the edge that takes the entry or the slot, and ORs
    // the registered word with the word from the column to the east.
    for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
        logic [1:0][68:1] slot;
        logic [71:0]      return_local;
        logic [68:1]      ats_local;
        logic             granted;
        logic             picked;
        logic             return_held;
        logic             ats_held;
        logic             return_clk;
        logic             ats_clk;
        logic [71:0]      return_word_q;
        logic [68:1]      ats_word_q;

        for (genvar r = 0; r < 2; r++) begin : g_slot
            logic arrival;
            logic gated_clk;

            assign arrival = ats_valid[r] & (ats_link[r] == 2'(l));

            atc_clock_gate u_gate (
                .clk         (clk),
                .enable      (arrival),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                slot[r] <= ats_data[r];
            end
        end

        assign return_local = ({72{head_grant[l][0]}} & head_data[0])
                            | ({72{next_grant[l][0]}} & next_data[0])
                            | ({72{head_grant[l][1]}} & head_data[1])
                            | ({72{next_grant[l][1]}} & next_data[1]);

        assign ats_local = ({68{slot_pick[l][0]}} & slot[0])
                         | ({68{slot_pick[l][1]}} & slot[1]);

        // Stations
        // A station is clocked on a grant or pick of its link, and once more
        // to load zero, because the chain ORs every column's word. The flags
        // are set in reset, so the words are cleared before the first grant.
        assign granted = (|head_grant[l]) | (|next_grant[l]);
        assign picked  = |slot_pick[l];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                return_held <= 1'b1;
                ats_held    <= 1'b1;
            end else begin
                return_held <= granted;
                ats_held    <= picked;
            end
        end

        atc_clock_gate u_return_gate (
            .clk         (clk),
            .enable      (granted | return_held),
            .test_enable (test_enable),
            .gated_clk   (return_clk)
        );

        always_ff @(posedge return_clk) begin
            return_word_q <= return_local;
        end

        atc_clock_gate u_ats_gate (
            .clk         (clk),
            .enable      (picked | ats_held),
            .test_enable (test_enable),
            .gated_clk   (ats_clk)
        );

        always_ff @(posedge ats_clk) begin
            ats_word_q <= ats_local;
        end

        // Merge
        assign return_to_west[l] = return_word_q | return_from_east[l];
        assign ats_to_west[l]    = ats_word_q | ats_from_east[l];
    end

endmodule
