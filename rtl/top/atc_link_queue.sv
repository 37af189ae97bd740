// ============================================================================
// atc_link_queue.sv: link queue and west output
// ============================================================================

module atc_link_queue
    import atc_pkg::*;
(
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            port_rst_n,
    input  logic                            test_enable,

    // Registered grant of this link, taken by the columns in this cycle
    input  logic                            granted,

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

    logic                 push_q;
    logic [71:0]          queue_head;
    logic                 queue_empty;
    logic                 pop;
    logic                 spare_valid;
    logic [71:0]          spare_data;
    logic                 spare_clk;
    logic                 output_free;
    logic                 output_valid;
    logic [71:0]          output_data;
    logic                 transfer;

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
        .pop         (pop),
        .head        (queue_head),
        .empty       (queue_empty),
        /* verilator lint_off PINCONNECTEMPTY */
        .full        ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // ------------------------------------------------------------------------
    // West output
    // ------------------------------------------------------------------------
    // The west ready input arrives too late for the queue's pointers and for
    // a clock gate, so it only selects the output register's next word. The
    // queue is popped on registered state alone, into the output register
    // when that is free and otherwise into a spare register, which goes out
    // first. The spare adds no cycle to a hit.
    assign xreq_valid  = output_valid & port_rst_n;
    assign xreq_data   = {8'b0, output_data};
    assign transfer    = xreq_valid & xreq_ready;
    assign output_free = ~output_valid | xreq_ready;
    assign pop         = ~queue_empty & ~spare_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            spare_valid  <= 1'b0;
        end else begin
            output_valid <= ~output_free | spare_valid | ~queue_empty;
            spare_valid  <= ~output_free & (spare_valid | pop);
        end
    end

    atc_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (test_enable),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_data <= queue_head;
    end

    always_ff @(posedge clk) begin
        if (output_free) begin
            output_data <= spare_valid ? spare_data : queue_head;
        end
    end

    // ------------------------------------------------------------------------
    // Release and drain counts
    // ------------------------------------------------------------------------
    // The drain count follows the registered transfer, because the west
    // ready input arrives too late for its adder. An invalidation completion
    // can therefore wait one cycle longer for the drain. A grant is counted
    // in the cycle that its column takes the entry, before the word reaches
    // the queue, so a walk marker taken behind it finds that response counted.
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
