// ============================================================================
// scan_icg.sv: functional model of the kit's clock gate
// ============================================================================

// The Liberty views give the gate no function, so the netlist models of
// scan_shift.py wrap this latch for every ICG cell that a netlist uses.
module atc_scan_icg (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    logic enable_latched;

    always_latch begin
        if (!clock)
            enable_latched = enable | test_enable;
    end

    assign gated_clock = clock & enable_latched;

endmodule
