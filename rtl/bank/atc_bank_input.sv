// ============================================================================
// atc_bank_input.sv: bank input register and input queue
// ============================================================================

module atc_bank_input
    import atc_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,

    // Port
    input  logic                req_valid,
    input  logic                req_op,
    input  logic [1:0]          req_link,
    input  logic [7:0]          req_set,
    input  logic [LOOKUP_W-1:0] req_lookup,

    // Head
    input  logic                issue_lookup,
    output logic                lookup_valid,
    output logic [1:0]          lookup_link,
    output logic [7:0]          lookup_set,
    output logic [LOOKUP_W-1:0] lookup_data,
    output logic                grant_valid,
    output logic [1:0]          grant_link,

    // Credit
    output logic                crd_pop
);

    localparam int ENTRY_W = 1 + 2 + 8 + LOOKUP_W;

    logic               input_valid;
    logic [ENTRY_W-1:0] input_entry;
    logic               input_clk;
    logic               queue_valid;
    logic [ENTRY_W-1:0] queue_entry;
    logic [ENTRY_W-1:0] head_entry;
    logic               head_valid;
    logic               head_op;
    logic               pop_head;
    logic               input_taken;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= req_valid;
        end
    end

    atc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (req_valid),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_entry <= {req_op, req_link, req_set, req_lookup};
    end

    // ------------------------------------------------------------------------
    // Head: the queue, or the input register when the queue is empty
    // ------------------------------------------------------------------------
    assign head_valid = queue_valid || input_valid;
    assign head_entry = queue_valid ? queue_entry : input_entry;
    assign head_op    = head_entry[ENTRY_W-1];

    assign lookup_valid = head_valid && !head_op;
    assign lookup_link  = head_entry[LOOKUP_W+8 +: 2];
    assign lookup_set   = head_entry[LOOKUP_W +: 8];
    assign lookup_data  = head_entry[LOOKUP_W-1:0];

    // A replay grant needs no array access and leaves the head at once
    assign grant_valid = head_valid && head_op;
    assign grant_link  = lookup_link;

    assign pop_head    = grant_valid || issue_lookup;
    assign input_taken = !queue_valid && pop_head;

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------
    atc_bank_queue #(
        .WIDTH  (ENTRY_W),
        .DEPTH  (BANK_QUEUE_DEPTH),
        .FAST_W (11)
    ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (input_valid),
        .write_data  (input_entry),
        .push        (input_valid && !input_taken),
        .pop         (queue_valid && pop_head),
        .head_valid  (queue_valid),
        .head_data   (queue_entry)
    );

    // ------------------------------------------------------------------------
    // Credit to the ingress
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            crd_pop <= 1'b0;
        end else begin
            crd_pop <= pop_head;
        end
    end

endmodule
