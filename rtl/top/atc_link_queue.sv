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
    logic                 output_valid;
    logic [71:0]          output_data;
    logic                 load;
    logic                 output_clk;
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
