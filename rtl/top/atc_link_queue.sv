// ============================================================================
// atc_link_queue.sv: return arbiter, link queue and west output
// ============================================================================

module atc_link_queue
    import atc_pkg::*;
#(
    parameter int LINK      = 0,
    parameter int NUM_BANKS = 8
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            port_rst_n,
    input  logic                            test_enable,

    // Two oldest entries of each return buffer
    input  logic [NUM_BANKS-1:0]            head_valid,
    input  logic [NUM_BANKS-1:0][1:0]       head_link,
    output logic [NUM_BANKS-1:0]            head_grant,
    input  logic [NUM_BANKS-1:0]            next_valid,
    input  logic [NUM_BANKS-1:0][1:0]       next_link,
    output logic [NUM_BANKS-1:0]            next_grant,

    // Granted entry from the column stations, a cycle after its grant
    input  logic [71:0]                     push_data,

    // West port
    output logic                            xreq_valid,
    input  logic                            xreq_ready,
    output logic [XREQ_W-1:0]               xreq_data,

    // Credit release and drain tracking
    output logic                            release_pulse,
    output logic [5:0]                      enqueue_count,
    output logic [5:0]                      sent_count
);

    logic [NUM_BANKS-1:0] head_request;
    logic [NUM_BANKS-1:0] next_request;
    logic [NUM_BANKS-1:0] after_last;
    logic                 granted;
    logic                 push_q;
    logic [71:0]          queue_head;
    logic                 queue_empty;
    logic                 output_valid;
    logic [71:0]          output_data;
    logic                 load;
    logic                 output_clk;
    logic                 transfer;

    // ------------------------------------------------------------------------
    // Return arbiter
    // ------------------------------------------------------------------------
    // First entries go before second entries, each in rotating bank order.
    // Taking a second entry keeps one bank's first entry for another link
    // from holding up this link. The mask of banks after the last grant is
    // registered, so the pick starts from flops.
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

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_request
        assign head_request[b] = head_valid[b] & (head_link[b] == 2'(LINK));
        assign next_request[b] = next_valid[b] & (next_link[b] == 2'(LINK));
    end

    assign head_grant = rotate_pick(head_request, after_last);
    assign next_grant = (|head_request) ? '0 : rotate_pick(next_request, after_last);
    assign granted    = (|head_request) | (|next_request);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            after_last <= '0;
        end else if (granted) begin
            after_last <= any_below(head_grant | next_grant);
        end
    end

    // ------------------------------------------------------------------------
    // Link queue
    // ------------------------------------------------------------------------
    // The ingress holds one credit for each entry including the output
    // register, and a word keeps its credit while it stands in its column,
    // so a push always finds room.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_q <= 1'b0;
        end else begin
            push_q <= granted;
        end
    end

    atc_fifo #(
        .WIDTH (72),
        .DEPTH (LINK_QUEUE_DEPTH - 1)
    ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (push_q),
        .push        (push_q),
        .write_data  (push_data),
        .pop         (load),
        .head        (queue_head),
        .empty       (queue_empty),
        /* verilator lint_off PINCONNECTEMPTY */
        .full        ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // ------------------------------------------------------------------------
    // West output register
    // ------------------------------------------------------------------------
    assign xreq_valid = output_valid & port_rst_n;
    assign xreq_data  = {8'b0, output_data};
    assign transfer   = xreq_valid & xreq_ready;
    assign load       = ~queue_empty & (~output_valid | xreq_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= load | (output_valid & ~xreq_ready);
        end
    end

    atc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        output_data <= queue_head;
    end

    // ------------------------------------------------------------------------
    // Release and drain counts
    // ------------------------------------------------------------------------
    // The drain count follows the registered transfer, because the west
    // ready input arrives too late for its adder. An invalidation completion
    // can therefore wait one cycle longer for the drain. Grants are counted
    // at once, while their words still stand in the columns, so a walk
    // marker taken behind a grant finds that response counted.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_pulse <= 1'b0;
            enqueue_count <= '0;
            sent_count    <= '0;
        end else begin
            release_pulse <= transfer;
            enqueue_count <= enqueue_count + 6'(granted);
            sent_count    <= sent_count + 6'(release_pulse);
        end
    end

endmodule
