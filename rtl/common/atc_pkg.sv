// ============================================================================
// atc_pkg.sv: shared sizes, field layouts and hash functions
// ============================================================================

// Both levels import the package, and each uses only part of it
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
package atc_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int NUM_LINKS        = 4;
    localparam int SLOTS_PER_LINK   = 16;
    localparam int NUM_SLOTS        = NUM_LINKS * SLOTS_PER_LINK;
    localparam int BANK_QUEUE_DEPTH = 6;
    localparam int FILL_QUEUE_DEPTH = 3;
    localparam int RETURN_DEPTH     = 6;
    localparam int LINK_QUEUE_DEPTH = 16;
    localparam int INBOUND_DEPTH    = 4;
    localparam int DRAIN_DEPTH      = 4;
    localparam int NUM_SETS         = 256;
    localparam int NUM_WAYS         = 4;

    localparam int LOOKUP_W  = 90;
    localparam int XREQ_W    = 80;
    localparam int ATSREQ_W  = 72;
    localparam int ATSCPL_W  = 112;
    localparam int KEY_W     = 68;

    // ------------------------------------------------------------------------
    // Lookup fields
    // ------------------------------------------------------------------------
    localparam int LK_TAG_LSB    = 0;
    localparam int LK_PRIV       = 16;
    localparam int LK_EXEC       = 17;
    localparam int LK_WRITE      = 18;
    localparam int LK_OFFSET_LSB = 19;
    localparam int LK_PAGE_LSB   = 25;
    localparam int LK_PASID_LSB  = 61;
    localparam int LK_PASID_V    = 81;
    localparam int LK_FUNC_LSB   = 82;

    // ------------------------------------------------------------------------
    // Translated request fields
    // ------------------------------------------------------------------------
    localparam int XR_TAG_LSB    = 0;
    localparam int XR_ADDR_LSB   = 16;
    localparam int XR_FUNC_LSB   = 58;
    localparam int XR_WRITE      = 66;
    localparam int XR_EXEC       = 67;
    localparam int XR_PRIV       = 68;
    localparam int XR_NOSNOOP    = 69;
    localparam int XR_STATUS_LSB = 70;

    localparam logic [1:0] STATUS_OK        = 2'd0;
    localparam logic [1:0] STATUS_DENIED    = 2'd1;
    localparam logic [1:0] STATUS_FAILED    = 2'd2;
    localparam logic [1:0] STATUS_UNTRANSL  = 2'd3;

    // ------------------------------------------------------------------------
    // Completion and invalidation fields
    // ------------------------------------------------------------------------
    localparam int CP_KIND       = 0;
    localparam int CP_FUNC_LSB   = 1;
    localparam int CP_PASID_V    = 9;
    localparam int CP_PASID_LSB  = 10;
    localparam int CP_PRIV       = 30;
    localparam int CP_PAGE_LSB   = 31;
    localparam int CP_PPN_LSB    = 67;
    localparam int CP_R          = 103;
    localparam int CP_W          = 104;
    localparam int CP_U          = 105;
    localparam int CP_N          = 106;
    localparam int CP_EXE        = 107;
    localparam int CP_GLOBAL     = 108;
    localparam int CP_SIZE_LSB   = 109;
    localparam int CP_STATUS     = 111;

    localparam int IV_PAGE_LSB   = 30;
    localparam int IV_RANGE_LSB  = 66;
    localparam int IV_GLOBAL     = 72;
    localparam int IV_ITAG_LSB   = 73;

    // ------------------------------------------------------------------------
    // Bus kinds
    // ------------------------------------------------------------------------
    localparam logic [1:0] FIL_FILL   = 2'd0;
    localparam logic [1:0] FIL_WALK   = 2'd1;
    localparam logic [1:0] FIL_INJECT = 2'd2;

    localparam logic [1:0] RSP_XREQ   = 2'd0;
    localparam logic [1:0] RSP_ATSREQ = 2'd1;
    localparam logic [1:0] RSP_DONE   = 2'd2;

    // ------------------------------------------------------------------------
    // Keys
    // ------------------------------------------------------------------------
    function automatic logic [KEY_W-1:0] lookup_key(
        input logic [1:0]          link,
        input logic [LOOKUP_W-1:0] lookup
    );
        lookup_key = {link,
                      lookup[LK_FUNC_LSB +: 8],
                      lookup[LK_PASID_V],
                      lookup[LK_PASID_LSB +: 20],
                      lookup[LK_PRIV],
                      lookup[LK_PAGE_LSB +: 36]};
    endfunction

    function automatic logic [KEY_W-1:0] completion_key(
        input logic [1:0]          link,
        input logic [ATSCPL_W-1:0] completion
    );
        completion_key = {link,
                          completion[CP_FUNC_LSB +: 8],
                          completion[CP_PASID_V],
                          completion[CP_PASID_LSB +: 20],
                          completion[CP_PRIV],
                          completion[CP_PAGE_LSB +: 36]};
    endfunction

    // ------------------------------------------------------------------------
    // Set index: page[7:0] XOR an 8-bit fold of the stored tag fields
    // ------------------------------------------------------------------------
    function automatic logic [7:0] fold_tag_fields(input logic [KEY_W-1:0] key);
        logic [63:0] fields;
        logic [7:0]  folded;
        fields = {4'b0, key[67:8]};
        folded = '0;
        for (int chunk = 0; chunk < 8; chunk++) begin
            folded = folded ^ fields[chunk*8 +: 8];
        end
        return folded;
    endfunction

    function automatic logic [7:0] set_index(input logic [KEY_W-1:0] key);
        return key[7:0] ^ fold_tag_fields(key);
    endfunction

    // ------------------------------------------------------------------------
    // Bank index: a fold of the whole key, reduced to the bank count
    // ------------------------------------------------------------------------
    function automatic logic [5:0] fold_key(input logic [KEY_W-1:0] key);
        logic [71:0] padded;
        logic [5:0]  folded;
        padded = {4'b0, key};
        folded = '0;
        for (int chunk = 0; chunk < 12; chunk++) begin
            folded = folded ^ padded[chunk*6 +: 6];
        end
        return folded;
    endfunction

    function automatic logic [8:0] fold_key_nine(input logic [KEY_W-1:0] key);
        logic [71:0] padded;
        logic [8:0]  folded;
        padded = {4'b0, key};
        folded = '0;
        for (int chunk = 0; chunk < 8; chunk++) begin
            folded = folded ^ padded[chunk*9 +: 9];
        end
        return folded;
    endfunction

    // Six banks fold by 9 bits. A 6-bit fold shares its even and odd bit
    // parities with the set index, which leaves a sixth of the bank and set
    // pairs unreachable. The bank count is a constant, so only one fold is
    // built.
    function automatic logic [2:0] bank_index(
        input logic [KEY_W-1:0] key,
        input int               num_banks
    );
        logic [5:0] folded;
        logic [8:0] folded_nine;
        if (num_banks == 6) begin
            folded_nine = fold_key_nine(key);
            return 3'(folded_nine[7:0] % 8'd6);
        end
        folded = fold_key(key);
        return 3'(folded % 6'(num_banks));
    endfunction

    // ------------------------------------------------------------------------
    // Key fields
    // ------------------------------------------------------------------------
    localparam int KEY_PAGE_LSB  = 0;
    localparam int KEY_PRIV      = 36;
    localparam int KEY_PASID_LSB = 37;
    localparam int KEY_PASID_V   = 57;
    localparam int KEY_FUNC_LSB  = 58;
    localparam int KEY_LINK_LSB  = 66;

    // ------------------------------------------------------------------------
    // Tag way
    // ------------------------------------------------------------------------
    localparam int TAG_W          = 64;
    localparam int TAG_FIELDS_W   = 60;
    localparam int TAG_STATE_LSB  = 0;
    localparam int TAG_FIELDS_LSB = 2;
    localparam int TAG_LINK_LSB   = 2;
    localparam int TAG_FUNC_LSB   = 4;
    localparam int TAG_PASID_V    = 12;
    localparam int TAG_PASID_LSB  = 13;
    localparam int TAG_PRIV       = 33;
    localparam int TAG_VA_LSB     = 34;
    localparam int TAG_PARITY     = 62;

    localparam logic [1:0] TAG_INVALID = 2'd0;
    localparam logic [1:0] TAG_VALID   = 2'd1;
    localparam logic [1:0] TAG_PENDING = 2'd2;
    localparam logic [1:0] TAG_STALE   = 2'd3;

    // ------------------------------------------------------------------------
    // Translation way
    // ------------------------------------------------------------------------
    localparam int XL_W          = 64;
    localparam int XL_DATA_W     = 47;
    localparam int XL_CHECK_W    = 7;
    localparam int XL_CODE_W     = 54;
    localparam int XL_PPN_LSB    = 0;
    localparam int XL_R          = 36;
    localparam int XL_W_BIT      = 37;
    localparam int XL_U          = 38;
    localparam int XL_N          = 39;
    localparam int XL_EXE        = 40;
    localparam int XL_PRIV       = 41;
    localparam int XL_GLOBAL     = 42;
    localparam int XL_SIZE_LSB   = 43;
    localparam int XL_ASK_EXEC   = 45;
    localparam int XL_ASK_WRITE  = 46;
    localparam int XL_CHECK_LSB  = 47;

    // ------------------------------------------------------------------------
    // ATS translation request fields
    // ------------------------------------------------------------------------
    localparam int AR_KIND       = 0;
    localparam int AR_FUNC_LSB   = 1;
    localparam int AR_PASID_V    = 9;
    localparam int AR_PASID_LSB  = 10;
    localparam int AR_PRIV       = 30;
    localparam int AR_PAGE_LSB   = 31;
    localparam int AR_NO_WRITE   = 67;
    localparam int AR_EXEC       = 68;

    // ------------------------------------------------------------------------
    // Waiting entry
    // ------------------------------------------------------------------------
    localparam int WAIT_W        = 128;
    localparam int WAIT_LINK_LSB = 90;

    // ------------------------------------------------------------------------
    // Tag fields in stored order: {page[35:8], priv, PASID, PASID valid,
    // function, link}, which is tag bits [61:2]
    // ------------------------------------------------------------------------
    function automatic logic [TAG_FIELDS_W-1:0] tag_fields(input logic [KEY_W-1:0] key);
        return {key[35:8],
                key[KEY_PRIV],
                key[KEY_PASID_LSB +: 20],
                key[KEY_PASID_V],
                key[KEY_FUNC_LSB +: 8],
                key[KEY_LINK_LSB +: 2]};
    endfunction

    // Key of a stored tag; the low page bits come back from the set index
    function automatic logic [KEY_W-1:0] tag_key(
        input logic [TAG_FIELDS_W-1:0] fields,
        input logic [7:0]              set
    );
        logic [KEY_W-1:0] key;
        key = {fields[1:0],
               fields[9:2],
               fields[10],
               fields[30:11],
               fields[31],
               fields[59:32],
               8'h00};
        key[7:0] = set ^ fold_tag_fields(key);
        return key;
    endfunction

    // ------------------------------------------------------------------------
    // SEC-DED over translation bits [46:0]: Hamming positions 1 to 53 with
    // check bits at the powers of two, and an overall parity bit
    // ------------------------------------------------------------------------
    function automatic logic [5:0] ecc_position(input int index);
        int count;
        logic [5:0] position_found;
        count          = 0;
        position_found = '0;
        for (int position = 1; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                if (count == index) begin
                    position_found = 6'(position);
                end
                count++;
            end
        end
        return position_found;
    endfunction

    function automatic logic [XL_DATA_W-1:0] ecc_check_mask(input int check_index);
        logic [XL_DATA_W-1:0] mask;
        logic [5:0]           position;
        for (int index = 0; index < XL_DATA_W; index++) begin
            position    = ecc_position(index);
            mask[index] = position[check_index];
        end
        return mask;
    endfunction

endpackage
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
