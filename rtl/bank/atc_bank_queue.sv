// ============================================================================
// atc_bank_queue.sv: circular queue with clock-gated entries
// ============================================================================

module atc_bank_queue #(
    parameter int WIDTH  = 8,
    parameter int DEPTH  = 2,
    parameter int FAST_W = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    input  logic             push,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    // The entry under the write pointer is written whenever data arrives, and
    // the pointer only moves on a push. The late push and pop decisions then
    // reach the pointers alone, never the entries.
    logic [DEPTH-1:0]            write_pointer;
    logic [DEPTH-1:0]            read_pointer;
    logic [$clog2(DEPTH+1)-1:0]  count;
    logic [$clog2(DEPTH+1)-1:0]  count_next;
    logic [DEPTH-1:0][WIDTH-1:0] entry_data;
    logic [FAST_W-1:0]           fast_next;
    logic [FAST_W-1:0]           fast_head;
    logic [WIDTH-FAST_W-1:0]     slow_head;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    assign count_next = count + $bits(count)'(push) - $bits(count)'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= DEPTH'(1);
            read_pointer  <= DEPTH'(1);
            count         <= '0;
            head_valid    <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            end
            if (pop) begin
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            end
            count      <= count_next;
            head_valid <= (count_next != '0);
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] stored;

        atc_clock_gate u_gate (
            .clk         (clk),
            .enable      (write && write_pointer[index]),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= write_data;
        end

        assign entry_data[index] = stored;
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------
    for (genvar bit_index = 0; bit_index < WIDTH - FAST_W; bit_index++) begin : g_head
        logic [DEPTH-1:0] column;

        for (genvar index = 0; index < DEPTH; index++) begin : g_column
            assign column[index] = read_pointer[index] && entry_data[index][bit_index];
        end

        assign slow_head[bit_index] = |column;
    end

    // The top FAST_W bits of the head, which the issue logic compares, are
    // kept in their own register so that they leave a flop. Both possible next
    // values are formed from early signals, and the late pop only picks one.
    logic [DEPTH-1:0]  after_pop;
    logic [FAST_W-1:0] write_fast;
    logic [FAST_W-1:0] popped_next;
    logic [FAST_W-1:0] held_next;

    assign after_pop  = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
    assign write_fast = write_data[WIDTH-1 -: FAST_W];

    for (genvar bit_index = 0; bit_index < FAST_W; bit_index++) begin : g_fast
        logic [DEPTH-1:0] column;

        for (genvar index = 0; index < DEPTH; index++) begin : g_column
            assign column[index] = after_pop[index] && entry_data[index][WIDTH-FAST_W+bit_index];
        end

        assign popped_next[bit_index] = |column;
    end

    // An empty queue takes the entry being written as its head
    assign held_next = head_valid ? fast_head : write_fast;
    assign fast_next = pop ? ((write && |(write_pointer & after_pop)) ? write_fast : popped_next)
                           : held_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fast_head <= '0;
        end else begin
            fast_head <= fast_next;
        end
    end

    assign head_data = {fast_head, slow_head};

endmodule
