// ============================================================================
// atc_request_select.sv: link request bus select beside a partition
// ============================================================================

module atc_request_select
    import atc_pkg::*;
(
    input  logic [NUM_LINKS-1:0]               link_select,
    input  logic [NUM_LINKS-1:0]               issue_op,
    input  logic [NUM_LINKS-1:0][7:0]          issue_set,
    input  logic [NUM_LINKS-1:0][LOOKUP_W-1:0] issue_lookup,

    output logic                               req_valid,
    output logic                               req_op,
    output logic [1:0]                         req_link,
    output logic [7:0]                         req_set,
    output logic [LOOKUP_W-1:0]                req_lookup
);

    // The allocator names each bank on at most one link bus per cycle
    always_comb begin
        req_valid  = |link_select;
        req_link   = {link_select[3] | link_select[2], link_select[3] | link_select[1]};
        req_op     = |(link_select & issue_op);
        req_set    = '0;
        req_lookup = '0;
        for (int l = 0; l < NUM_LINKS; l++) begin
            req_set    = req_set | ({8{link_select[l]}} & issue_set[l]);
            req_lookup = req_lookup | ({LOOKUP_W{link_select[l]}} & issue_lookup[l]);
        end
    end

endmodule
