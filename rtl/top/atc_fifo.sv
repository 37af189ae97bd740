// ============================================================================
// atc_fifo.sv: FIFO with clock-gated storage entries
// ============================================================================

module atc_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             write,
    input  logic             push,
    input  logic [WIDTH-1:0] write_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             empty,
    output logic             full
);

    localparam int INDEX_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    logic [INDEX_W-1:0]          tail;
    logic [INDEX_W-1:0]          front;
    logic [DEPTH-1:0]            filled;
    logic [DEPTH-1:0]            filled_kept;
    logic [DEPTH-1:0]            filled_popped;
    logic [DEPTH-1:0][WIDTH-1:0] stored;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    // The tail entry may be written without a push, so a caller can store
    // early and decide late whether the entry is kept.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             gated_clk;
        logic [WIDTH-1:0] entry;

        atc_clock_gate u_gate (
            .clk         (clk),
            .enable      (write && (tail == INDEX_W'(i))),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            entry <= write_data;
        end

        assign stored[i] = entry;
    end

    always_comb begin
        head = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head = head | ({WIDTH{front == INDEX_W'(i)}} & stored[i]);
        end
    end

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index);
        if (index == INDEX_W'(DEPTH - 1)) begin
            return '0;
        end
        return index + INDEX_W'(1);
    endfunction

    // The fill level is a thermometer code (bit i set when more than i
    // entries are held). Both next levels are formed ahead of the pop, which
    // often arrives late, and the pop then only selects between them. A
    // binary count would let synthesis fold the pop into its carry chain.
    assign filled_kept   = push ? DEPTH'({filled, 1'b1}) : filled;
    assign filled_popped = push ? filled : (filled >> 1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail   <= '0;
            front  <= '0;
            filled <= '0;
        end else begin
            if (push) begin
                tail <= advance(tail);
            end
            if (pop) begin
                front <= advance(front);
            end
            filled <= pop ? filled_popped : filled_kept;
        end
    end

    assign empty = ~filled[0];
    assign full  = filled[DEPTH-1];

endmodule
