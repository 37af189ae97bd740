// ============================================================================
// atc_bank_fill_input.sv: fill command register and fill queue
// ============================================================================

module atc_bank_fill_input
    import atc_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,

    // Port
    input  logic                fil_valid,
    input  logic [1:0]          fil_kind,
    input  logic [1:0]          fil_link,
    input  logic [7:0]          fil_set,
    input  logic [ATSCPL_W-1:0] fil_data,

    // Head
    input  logic                issue_fill,
    input  logic                walk_done,
    output logic                fill_valid,
    output logic                walk_valid,
    output logic [1:0]          head_link,
    output logic [7:0]          head_set,
    output logic [ATSCPL_W-1:0] head_data,

    // Error injection
    output logic                inject_valid,
    output logic                inject_tag,
    output logic [1:0]          inject_count,

    // Credit to the fill arbiter
    output logic                rsp_fill_pop
);

    localparam int ENTRY_W = 2 + 2 + 8 + ATSCPL_W;

    logic               input_valid;
    logic [ENTRY_W-1:0] input_entry;
    logic               input_clk;
    logic               head_valid;
    logic [ENTRY_W-1:0] head_entry;
    logic [1:0]         head_kind;
    logic               other_valid;
    logic               pop_head;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= fil_valid;
        end
    end

    atc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (fil_valid),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_entry <= {fil_kind, fil_link, fil_set, fil_data};
    end

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------
    atc_bank_queue #(
        .WIDTH  (ENTRY_W),
        .DEPTH  (FILL_QUEUE_DEPTH),
        .FAST_W (12)
    ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (input_valid),
        .write_data  (input_entry),
        .push        (input_valid),
        .pop         (pop_head),
        .head_valid  (head_valid),
        .head_data   (head_entry)
    );

    // ------------------------------------------------------------------------
    // Head decode
    // ------------------------------------------------------------------------
    assign head_kind = head_entry[ATSCPL_W+10 +: 2];
    assign head_link = head_entry[ATSCPL_W+8 +: 2];
    assign head_set  = head_entry[ATSCPL_W +: 8];
    assign head_data = head_entry[ATSCPL_W-1:0];

    assign fill_valid  = head_valid && (head_kind == FIL_FILL);
    assign walk_valid  = head_valid && (head_kind == FIL_WALK);
    assign other_valid = head_valid && (head_kind != FIL_FILL) && (head_kind != FIL_WALK);

    // Inject and reserved commands leave the head at once
    assign inject_valid = head_valid && (head_kind == FIL_INJECT);
    assign inject_tag   = head_data[2];
    assign inject_count = head_data[1:0];

    assign pop_head = issue_fill || walk_done || other_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_fill_pop <= 1'b0;
        end else begin
            rsp_fill_pop <= pop_head;
        end
    end

endmodule
