// ============================================================================
// atc_return_arbiter.sv: registered return grants for the four links
// ============================================================================

module atc_return_arbiter
    import atc_pkg::*;
#(
    parameter int NUM_BANKS = 8
) (
    input  logic                                clk,
    input  logic                                rst_n,

    // Three oldest entries of each return buffer
    input  logic [NUM_BANKS-1:0][2:0]           view_valid,
    input  logic [NUM_BANKS-1:0][2:0]           view_marker,
    input  logic [NUM_BANKS-1:0][2:0][1:0]      view_link,

    // Grants, taken by the return buffers in the cycle that they stand here
    output logic [NUM_LINKS-1:0][NUM_BANKS-1:0] head_grant,
    output logic [NUM_LINKS-1:0][NUM_BANKS-1:0] next_grant,
    output logic [NUM_LINKS-1:0]                granted
);

    logic [NUM_BANKS-1:0]      head_valid;
    logic [NUM_BANKS-1:0]      head_marker;
    logic [NUM_BANKS-1:0][1:0] head_link;
    logic [NUM_BANKS-1:0]      next_valid;
    logic [NUM_BANKS-1:0]      next_marker;
    logic [NUM_BANKS-1:0][1:0] next_link;

    // ------------------------------------------------------------------------
    // Entries after the grants in flight
    // ------------------------------------------------------------------------
    // The grants registered here are taken at the end of this cycle, and a
    // marker at the head is taken with them, so the first and second entry
    // for the next grant are the oldest entries of the view that stay. With
    // both taken, only the third entry is known.
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
        logic [NUM_LINKS-1:0] head_taken;
        logic [NUM_LINKS-1:0] next_taken;
        logic                 first_gone;
        logic                 second_gone;
        logic [2:0][3:0]      view;
        logic [3:0]           head;
        logic [3:0]           next;

        for (genvar l = 0; l < NUM_LINKS; l++) begin : g_taken
            assign head_taken[l] = head_grant[l][b];
            assign next_taken[l] = next_grant[l][b];
        end

        assign first_gone  = (|head_taken) | (view_valid[b][0] & view_marker[b][0]);
        assign second_gone = |next_taken;

        for (genvar e = 0; e < 3; e++) begin : g_view
            assign view[e] = {view_valid[b][e], view_marker[b][e], view_link[b][e]};
        end

        always_comb begin
            case ({second_gone, first_gone})
                2'b00:   {head, next} = {view[0], view[1]};
                2'b01:   {head, next} = {view[1], view[2]};
                2'b10:   {head, next} = {view[0], view[2]};
                default: {head, next} = {view[2], 4'b0};
            endcase
        end

        assign {head_valid[b], head_marker[b], head_link[b]} = head;
        assign {next_valid[b], next_marker[b], next_link[b]} = next;
    end

    // ------------------------------------------------------------------------
    // Link arbiters
    // ------------------------------------------------------------------------
    // First entries go before second entries, each in rotating bank order.
    // A second entry may pass a first entry of another link only, and a
    // marker waits until it is first.
    // Bit b is set when any bit below b is set
    function automatic logic [NUM_BANKS-1:0] any_below(input logic [NUM_BANKS-1:0] bits);
        logic [NUM_BANKS-1:0] below;
        below[0] = 1'b0;
        for (int b = 1; b < NUM_BANKS; b++) begin
            below[b] = below[b-1] | bits[b-1];
        end
        return below;
    endfunction

    function automatic logic [NUM_BANKS-1:0] first_set(input logic [NUM_BANKS-1:0] request);
        return request & ~any_below(request);
    endfunction

    function automatic logic [NUM_BANKS-1:0] rotate_pick(
        input logic [NUM_BANKS-1:0] request,
        input logic [NUM_BANKS-1:0] after
    );
        logic [NUM_BANKS-1:0] upper;
        upper = request & after;
        if (upper != '0) begin
            return first_set(upper);
        end
        return first_set(request);
    endfunction

    for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
        logic [NUM_BANKS-1:0] head_request;
        logic [NUM_BANKS-1:0] next_request;
        logic [NUM_BANKS-1:0] head_pick;
        logic [NUM_BANKS-1:0] next_pick;
        logic [NUM_BANKS-1:0] after_last;
        logic                 any;

        for (genvar b = 0; b < NUM_BANKS; b++) begin : g_request
            assign head_request[b] = head_valid[b] & ~head_marker[b] & (head_link[b] == 2'(l));
            assign next_request[b] = next_valid[b] & ~next_marker[b] & (next_link[b] == 2'(l))
                                   & (next_link[b] != head_link[b]);
        end

        assign head_pick = rotate_pick(head_request, after_last);
        assign next_pick = (|head_request) ? '0 : rotate_pick(next_request, after_last);
        assign any       = (|head_request) | (|next_request);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head_grant[l] <= '0;
                next_grant[l] <= '0;
                granted[l]    <= 1'b0;
                after_last    <= '0;
            end else begin
                head_grant[l] <= head_pick;
                next_grant[l] <= next_pick;
                granted[l]    <= any;
                if (any) begin
                    after_last <= any_below(head_pick | next_pick);
                end
            end
        end
    end

endmodule
