// ============================================================================
// atc_bank_oldest.sv: oldest requesting slot of a link
// ============================================================================

module atc_bank_oldest #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0]            request,
    input  logic [WIDTH-1:0][WIDTH-1:0] older,
    output logic [WIDTH-1:0]            oldest
);

    // older[index] marks the slots that are older than slot index
    for (genvar index = 0; index < WIDTH; index++) begin : g_oldest
        assign oldest[index] = request[index] && !(|(request & older[index]));
    end

endmodule
