// ============================================================================
// atc_bank_return_credit.sv: return buffer credits held by the bank
// ============================================================================

module atc_bank_return_credit
    import atc_pkg::*;
(
    input  logic  clk,
    input  logic  rst_n,
    input  logic  fil_ret_credit,
    input  logic  reserve,
    input  logic  refund,
    output logic  available
);

    logic       returned;
    logic [2:0] count;
    logic [2:0] count_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            returned <= 1'b0;
        end else begin
            returned <= fil_ret_credit;
        end
    end

    // A response slot is reserved at issue, and refunded when the op parks
    assign count_next = count - 3'(reserve) + 3'(refund) + 3'(returned);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'(RETURN_DEPTH);
        end else begin
            count <= count_next;
        end
    end

    // A credit counts from the cycle its pulse is registered
    assign available = (count != 3'd0) || returned;

endmodule
