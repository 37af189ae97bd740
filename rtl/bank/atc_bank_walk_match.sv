// ============================================================================
// atc_bank_walk_match.sv: invalidation range match of one way
// ============================================================================

module atc_bank_walk_match
    import atc_pkg::*;
(
    input  logic [TAG_FIELDS_W-1:0] fields,
    input  logic [7:0]            set,
    input  logic [1:0]            size_raw,
    input  logic [XL_CHECK_W-1:0] syndrome,
    input  logic [1:0]            link,
    input  logic [ATSCPL_W-1:0]   invalidation,
    output logic                  match
);

    localparam logic [5:0] SIZE_POSITION_LOW  = ecc_position(XL_SIZE_LSB);
    localparam logic [5:0] SIZE_POSITION_HIGH = ecc_position(XL_SIZE_LSB + 1);

    logic [KEY_W-1:0] key;
    logic [1:0]       size;
    logic [5:0]       size_shift;
    logic [5:0]       range;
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
            2'd1:    size_shift = 6'd9;
            2'd2:    size_shift = 6'd18;
            2'd3:    size_shift = 6'd27;
            default: size_shift = 6'd0;
        endcase
    end

    // Pages agree above the larger of the range and the translation size
    assign range     = invalidation[IV_RANGE_LSB +: 6];
    assign page_diff = key[KEY_PAGE_LSB +: 36] ^ invalidation[IV_PAGE_LSB +: 36];

    for (genvar index = 0; index < 36; index++) begin : g_page
        assign compared[index] = (6'(index) >= range) && (6'(index) >= size_shift);
    end

    assign page_equal     = ((page_diff & compared) == 36'd0);
    assign link_equal     = (key[KEY_LINK_LSB +: 2] == link);
    assign function_equal = (key[KEY_FUNC_LSB +: 8] == invalidation[CP_FUNC_LSB +: 8]);
    assign pasid_equal    = invalidation[IV_GLOBAL]
                         || ((key[KEY_PASID_V] == invalidation[CP_PASID_V])
                          && (key[KEY_PASID_LSB +: 20] == invalidation[CP_PASID_LSB +: 20]));

    assign match = link_equal && function_equal && pasid_equal && page_equal;

endmodule
