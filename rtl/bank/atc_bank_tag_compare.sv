// ============================================================================
// atc_bank_tag_compare.sv: key compare and parity of one tag way
// ============================================================================

module atc_bank_tag_compare
    import atc_pkg::*;
(
    input  logic [TAG_PARITY:0]     tag,
    input  logic [TAG_FIELDS_W-1:0] fields,
    output logic                    key_equal,
    output logic                    parity_error,
    output logic                    state_valid
);

    assign key_equal    = (tag[TAG_FIELDS_LSB +: TAG_FIELDS_W] == fields);
    assign parity_error = ^tag[TAG_PARITY:0];
    assign state_valid  = (tag[TAG_STATE_LSB +: 2] == TAG_VALID);

endmodule
