// ============================================================================
// atc_bank_walk_match.sv: invalidation range match of one way
// ============================================================================

module atc_bank_walk_match
    import atc_pkg::*;
(
    input  logic [TAG_FIELDS_W-1:0] fields,
    input  logic [7:0]              set,
    input  logic [1:0]              size_raw,
    input  logic [XL_CHECK_W-1:0]   syndrome,
    input  logic [1:0]              link,
    input  logic [7:0]              walk_function,
    input  logic                    walk_pasid_valid,
    input  logic [19:0]             walk_pasid,
    input  logic                    walk_global,
    input  logic [35:0]             walk_page,
    input  logic [35:0]             walk_page_mask,
    output logic                    match
);

    localparam logic [5:0] SIZE_POSITION_LOW  = ecc_position(XL_SIZE_LSB);
    localparam logic [5:0] SIZE_POSITION_HIGH = ecc_position(XL_SIZE_LSB + 1);

    logic [KEY_W-1:0] key;
    logic [1:0]       size;
    logic [35:0]      size_mask;
    logic [35:0]      page_diff;
    logic [35:0]      compared;
    logic             link_equal;
    logic             function_equal;
    logic             pasid_equal;
    logic             page_equal;

    // Page number from the tag and the set
    assign key = tag_key(fields, set);

    // Size bits corrected for a single-bit error
    assign size[0] = size_raw[0] ^ (syndrome[6] && (syndrome[5:0] == SIZE_POSITION_LOW));
    assign size[1] = size_raw[1] ^ (syndrome[6] && (syndrome[5:0] == SIZE_POSITION_HIGH));

    always_comb begin
        case (size)
            2'd1:    size_mask = 36'hf_ffff_fe00;
            2'd2:    size_mask = 36'hf_fffc_0000;
            2'd3:    size_mask = 36'hf_f800_0000;
            default: size_mask = 36'hf_ffff_ffff;
        endcase
    end

    // Pages agree above the larger of the range and the translation size
    assign page_diff = key[KEY_PAGE_LSB +: 36] ^ walk_page;
    assign compared  = walk_page_mask & size_mask;

    assign page_equal     = ((page_diff & compared) == 36'd0);
    assign link_equal     = (key[KEY_LINK_LSB +: 2] == link);
    assign function_equal = (key[KEY_FUNC_LSB +: 8] == walk_function);
    assign pasid_equal    = walk_global
                         || ((key[KEY_PASID_V] == walk_pasid_valid)
                          && (key[KEY_PASID_LSB +: 20] == walk_pasid));

    assign match = link_equal && function_equal && pasid_equal && page_equal;

endmodule
