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
    output logic [1:0]                       head_valid,
    output logic [1:0]                       head_marker,
    output logic [1:0][1:0]                  head_link,
    output logic [1:0]                       next_valid,
    output logic [1:0][1:0]                  next_link,

    // Grants and slot picks from the west end
    input  logic [NUM_LINKS-1:0][1:0]        head_grant,
    input  logic [NUM_LINKS-1:0][1:0]        next_grant,
    input  logic [NUM_LINKS-1:0][1:0]        slot_pick,

    // Selected words of each link, merged from east to west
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
            .head_valid  (head_valid[r]),
            .head_marker (head_marker[r]),
            .head_link   (head_link[r]),
            .head_data   (head_data[r]),
            .head_grant  (|link_head_grant),
            .next_valid  (next_valid[r]),
            .next_link   (next_link[r]),
            .next_data   (next_data[r]),
            .next_grant  (|link_next_grant)
        );
    end

    // ------------------------------------------------------------------------
    // Link words
    // ------------------------------------------------------------------------
    // Each link's slot holds one request of its bank, matching the bank's
    // single request credit. The column's own share of each select is ORed
    // with the word from the column to the east, one OR per column.
    for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
        logic [1:0][68:1] slot;
        logic [71:0]      return_local;
        logic [68:1]      ats_local;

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

        assign return_to_west[l] = return_local | return_from_east[l];
        assign ats_to_west[l]    = ats_local | ats_from_east[l];
    end

endmodule
