// ============================================================================
// atc_credit_counter.sv: credit pool with registered availability
// ============================================================================

module atc_credit_counter #(
    parameter int WIDTH        = 5,
    parameter int INIT         = 16,
    parameter int RETURN_WIDTH = 1,
    parameter bit EXACT        = 1'b1
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [RETURN_WIDTH-1:0] returned,
    input  logic                    take,
    output logic                    available
);

    logic [WIDTH-1:0] count;
    logic             taken;
    logic [WIDTH-1:0] settled;

    // The count absorbs each take one cycle late, so the late take only
    // selects which threshold sets the availability flag. Without EXACT the
    // take is not used at all. The last credit is then offered only every
    // second cycle, because a take may follow each offer.
    assign settled = count + WIDTH'(returned) - WIDTH'(taken);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count     <= WIDTH'(INIT);
            taken     <= 1'b0;
            available <= (INIT != 0);
        end else begin
            count     <= settled;
            taken     <= take;
            if (EXACT) begin
                available <= take ? (settled > WIDTH'(1)) : (settled != '0);
            end else begin
                available <= (settled > WIDTH'(1)) | ((settled == WIDTH'(1)) & ~available);
            end
        end
    end

endmodule
