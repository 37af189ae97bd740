// ============================================================================
// atc_bank_age.sv: arrival order of one link's slots as a full matrix
// ============================================================================

module atc_bank_age #(
    parameter int WIDTH = 16
) (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [WIDTH-1:0][WIDTH-1:0] lower_older,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [WIDTH-1:0][WIDTH-1:0] older
);

    // older[index] marks the slots that are older than slot index. Only the
    // pairs above the diagonal of lower_older are stored.
    for (genvar index = 0; index < WIDTH; index++) begin : g_row
        for (genvar other = 0; other < WIDTH; other++) begin : g_column
            if (other < index) begin : g_lower
                assign older[index][other] = lower_older[other][index];
            end else if (other > index) begin : g_upper
                assign older[index][other] = !lower_older[index][other];
            end else begin : g_self
                assign older[index][other] = 1'b0;
            end
        end
    end

endmodule
