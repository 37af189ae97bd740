// ============================================================================
// atc_tb_pkg.sv: testbench field layouts, hashes and reporting
// ============================================================================

`timescale 1ns / 1ps

package atc_tb_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int NUM_LINKS      = 4;
    localparam int MAX_BANKS      = 8;
    localparam int INBOUND_DEPTH  = 4;
    localparam int INVAL_DEPTH    = 4;
    localparam int LINK_CREDITS   = 16;
    localparam int WAIT_SLOTS     = 16;
    localparam int INGRESS_DEPTH  = 4;
    localparam int WAYS           = 4;

    // ------------------------------------------------------------------------
    // Port formats
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [7:0]  func;
        logic        pasid_valid;
        logic [19:0] pasid;
        logic [35:0] page;
        logic [5:0]  offset;
        logic        write;
        logic        exec;
        logic        priv;
        logic [15:0] tag;
    } lookup_t;

    typedef struct packed {
        logic [7:0]  zero;
        logic [1:0]  status;
        logic        no_snoop;
        logic        priv;
        logic        exec;
        logic        write;
        logic [7:0]  func;
        logic [41:0] addr;
        logic [15:0] tag;
    } xreq_t;

    typedef struct packed {
        logic [2:0]  zero;
        logic        exec;
        logic        no_write;
        logic [35:0] page;
        logic        priv;
        logic [19:0] pasid;
        logic        pasid_valid;
        logic [7:0]  func;
        logic        kind;
    } ats_request_t;

    typedef struct packed {
        logic [27:0] zero;
        logic [2:0]  count;
        logic [31:0] itag_vector;
        logic [7:0]  func;
        logic        kind;
    } inval_done_t;

    typedef struct packed {
        logic        error;
        logic [1:0]  size;
        logic        global_page;
        logic        exe;
        logic        no_snoop;
        logic        untranslated;
        logic        w;
        logic        r;
        logic [35:0] ppn;
        logic [35:0] page;
        logic        priv;
        logic [19:0] pasid;
        logic        pasid_valid;
        logic [7:0]  func;
        logic        kind;
    } completion_t;

    typedef struct packed {
        logic [33:0] zero;
        logic [4:0]  itag;
        logic        all_pasids;
        logic [5:0]  range;
        logic [35:0] page;
        logic [19:0] pasid;
        logic        pasid_valid;
        logic [7:0]  func;
        logic        kind;
    } inval_t;

    // Key fields without the link
    typedef struct packed {
        logic [7:0]  func;
        logic        pasid_valid;
        logic [19:0] pasid;
        logic        priv;
        logic [35:0] page;
    } page_key_t;

    typedef logic [67:0] key_t;

    localparam logic [1:0] STATUS_OK       = 2'd0;
    localparam logic [1:0] STATUS_DENIED   = 2'd1;
    localparam logic [1:0] STATUS_FAILED   = 2'd2;
    localparam logic [1:0] STATUS_UNTRANSL = 2'd3;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    localparam logic [15:0] REG_ID            = 16'h0000;
    localparam logic [15:0] REG_CONFIG        = 16'h0004;
    localparam logic [15:0] REG_STATUS        = 16'h0008;
    localparam logic [15:0] REG_INJECT        = 16'h0010;
    localparam logic [15:0] REG_DROPPED       = 16'h0020;
    localparam logic [15:0] REG_CORRECTED     = 16'h0030;
    localparam logic [15:0] REG_UNCORRECTABLE = 16'h0034;
    localparam logic [15:0] REG_PARITY        = 16'h0038;
    localparam logic [31:0] ID_VALUE          = 32'h4154_4331;

    // ------------------------------------------------------------------------
    // Keys and hashes
    // ------------------------------------------------------------------------
    function automatic key_t make_key(int link, page_key_t fields);
        return {link[1:0], fields};
    endfunction

    function automatic page_key_t lookup_fields(lookup_t lookup);
        page_key_t fields;
        fields.func        = lookup.func;
        fields.pasid_valid = lookup.pasid_valid;
        fields.pasid       = lookup.pasid;
        fields.priv        = lookup.priv;
        fields.page        = lookup.page;
        return fields;
    endfunction

    function automatic key_t lookup_key(int link, lookup_t lookup);
        return make_key(link, lookup_fields(lookup));
    endfunction

    // Set: page[7:0] XOR the byte fold of the upper 60 key bits
    function automatic logic [7:0] key_set(key_t key);
        logic [63:0] upper;
        logic [7:0]  fold;
        upper = {4'b0, key[67:8]};
        fold  = 8'h00;
        for (int i = 0; i < 8; i++) begin
            fold = fold ^ upper[i*8 +: 8];
        end
        return key[7:0] ^ fold;
    endfunction

    // Bank: with eight banks the six-bit fold of the whole key modulo 8, and
    // with six the low byte of its nine-bit fold modulo 6
    function automatic int key_bank(key_t key, int num_banks);
        logic [71:0] padded;
        logic [5:0]  fold;
        logic [8:0]  wide_fold;
        padded = {4'b0, key};
        if (num_banks == 6) begin
            wide_fold = 9'h000;
            for (int i = 0; i < 8; i++) begin
                wide_fold = wide_fold ^ padded[i*9 +: 9];
            end
            return int'(wide_fold[7:0]) % num_banks;
        end
        fold = 6'h00;
        for (int i = 0; i < 12; i++) begin
            fold = fold ^ padded[i*6 +: 6];
        end
        return int'(fold) % num_banks;
    endfunction

    function automatic int size_bits(logic [1:0] size);
        return 9 * int'(size);
    endfunction

    function automatic logic [35:0] size_mask(logic [1:0] size);
        return (36'h1 << size_bits(size)) - 36'h1;
    endfunction

    function automatic logic [63:0] mix64(logic [63:0] value);
        logic [63:0] x;
        x = value + 64'h9E37_79B9_7F4A_7C15;
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        return x ^ (x >> 31);
    endfunction

    function automatic string key_text(key_t key);
        return $sformatf("link %0d func %02h pasid %0d/%05h priv %0d page %09h",
                         key[67:66], key[65:58], key[57], key[56:37], key[36], key[35:0]);
    endfunction

    // ------------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------------
    int unsigned bench_errors    = 0;
    int unsigned bench_error_cap = 40;
    longint      bench_cycle     = 0;
    bit          bench_trace     = 0;

    function automatic void bench_fail(string message);
        bench_errors++;
        if (bench_errors <= bench_error_cap)
            $display("BENCH FAIL cycle %0d: %s", bench_cycle, message);
    endfunction

    // ------------------------------------------------------------------------
    // Random source
    // ------------------------------------------------------------------------
    class atc_random;
        logic [63:0] state;

        function new(logic [63:0] seed);
            state = mix64(seed ^ 64'h5DEE_CE66_D1CE_4E5B);
            if (state == 64'h0)
                state = 64'h1;
        endfunction

        function logic [63:0] next64();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return mix64(state);
        endfunction

        function int unsigned below(int unsigned limit);
            if (limit == 0)
                return 0;
            return int'(next64() % 64'(limit));
        endfunction

        function int range(int low, int high);
            return low + int'(below(int'(high - low + 1)));
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction
    endclass

endpackage
