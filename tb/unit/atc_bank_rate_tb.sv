// ============================================================================
// atc_bank_rate_tb.sv: sustained hit rate of one bank
// ============================================================================

`timescale 1ns/1ps

module atc_bank_rate_tb;
    import atc_pkg::*;

    // Credit loop delays outside the bank, in cycles after the bank's pulse
    parameter int INPUT_LOOP  = 3;
    parameter int RETURN_LOOP = 2;
    localparam int KEYS        = 32;
    localparam int WINDOW      = 2000;

    logic                clk = 1'b0;
    logic                rst_n;
    logic                req_valid;
    logic                req_op;
    logic [1:0]          req_link;
    logic [7:0]          req_set;
    logic [LOOKUP_W-1:0] req_lookup;
    logic                fil_valid;
    logic [1:0]          fil_kind;
    logic [1:0]          fil_link;
    logic [7:0]          fil_set;
    logic [ATSCPL_W-1:0] fil_data;
    logic                fil_ret_credit;
    logic [3:0]          fil_ats_credit;
    logic                rsp_valid;
    logic [1:0]          rsp_kind;
    logic [1:0]          rsp_link;
    logic [XREQ_W-1:0]   rsp_data;
    logic                rsp_fill_pop;
    logic                crd_pop;
    logic                crd_release_valid;
    logic [1:0]          crd_release_link;
    logic                crd_park_valid;
    logic [1:0]          crd_park_link;
    logic [3:0]          crd_ready;
    logic                crd_init_done;
    logic                evt_corrected;
    logic                evt_uncorrectable;
    logic                evt_parity;
    logic                evt_drop_valid;
    logic [1:0]          evt_drop_link;
    logic [1:0]          scan_out;

    always #0.5 clk = ~clk;

    atc_bank dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .req_valid         (req_valid),
        .req_op            (req_op),
        .req_link          (req_link),
        .req_set           (req_set),
        .req_lookup        (req_lookup),
        .fil_valid         (fil_valid),
        .fil_kind          (fil_kind),
        .fil_link          (fil_link),
        .fil_set           (fil_set),
        .fil_data          (fil_data),
        .fil_ret_credit    (fil_ret_credit),
        .fil_ats_credit    (fil_ats_credit),
        .rsp_valid         (rsp_valid),
        .rsp_kind          (rsp_kind),
        .rsp_link          (rsp_link),
        .rsp_data          (rsp_data),
        .rsp_fill_pop      (rsp_fill_pop),
        .crd_pop           (crd_pop),
        .crd_release_valid (crd_release_valid),
        .crd_release_link  (crd_release_link),
        .crd_park_valid    (crd_park_valid),
        .crd_park_link     (crd_park_link),
        .crd_ready         (crd_ready),
        .crd_init_done     (crd_init_done),
        .evt_corrected     (evt_corrected),
        .evt_uncorrectable (evt_uncorrectable),
        .evt_parity        (evt_parity),
        .evt_drop_valid    (evt_drop_valid),
        .evt_drop_link     (evt_drop_link),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (2'b00),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Keys: eight per link, each alone in its set
    // ------------------------------------------------------------------------
    logic [LOOKUP_W-1:0] key_lookup [0:KEYS-1];
    logic [7:0]          key_set [0:KEYS-1];
    logic [255:0]        used_sets;

    function automatic logic [LOOKUP_W-1:0] make_lookup(input int key, input logic [35:0] page);
        logic [LOOKUP_W-1:0] lookup;
        lookup                     = '0;
        lookup[LK_TAG_LSB +: 16]   = 16'(key);
        lookup[LK_PAGE_LSB +: 36]  = page;
        lookup[LK_FUNC_LSB +: 8]   = 8'h10;
        return lookup;
    endfunction

    // ------------------------------------------------------------------------
    // Credit loops
    // ------------------------------------------------------------------------
    int   cycle;
    int   input_credits;
    int   slot_credits [4];
    logic [15:0] pop_delay;
    logic [15:0] return_delay;
    logic [3:0]  ats_owed;
    logic        measuring;
    int          hits;
    int          other;
    int          offered;

    always @(posedge clk) begin
        cycle          <= cycle + 1;
        pop_delay      <= {pop_delay[14:0], crd_pop};
        return_delay   <= {return_delay[14:0], rsp_valid && rsp_kind != RSP_ATSREQ};
        fil_ret_credit <= return_delay[RETURN_LOOP - 1];
        fil_ats_credit <= ats_owed;
        ats_owed       <= (rsp_valid && rsp_kind == RSP_ATSREQ) ? (4'd1 << rsp_link) : 4'd0;
        if (pop_delay[INPUT_LOOP - 1]) input_credits = input_credits + 1;
        if (crd_release_valid) slot_credits[crd_release_link] = slot_credits[crd_release_link] + 1;
        if (measuring && rsp_valid && rsp_kind == RSP_XREQ) begin
            if (rsp_data[XR_STATUS_LSB +: 2] == STATUS_OK) hits = hits + 1;
            else other = other + 1;
        end
    end

    task automatic send(input logic op, input int key);
        while (input_credits == 0 || (op == 1'b0 && slot_credits[key % 4] == 0)) @(posedge clk);
        req_valid  <= 1'b1;
        req_op     <= op;
        req_link   <= 2'(key % 4);
        req_set    <= key_set[key];
        req_lookup <= key_lookup[key];
        input_credits = input_credits - 1;
        if (op == 1'b0) slot_credits[key % 4] = slot_credits[key % 4] - 1;
        @(posedge clk);
        req_valid <= 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    int found;
    int start;

    initial begin
        cycle = 0;
        input_credits = BANK_QUEUE_DEPTH;
        hits = 0;
        other = 0;
        offered = 0;
        for (int link = 0; link < 4; link++) slot_credits[link] = SLOTS_PER_LINK;
        pop_delay = '0;
        return_delay = '0;
        ats_owed = '0;
        measuring = 1'b0;
        rst_n = 1'b0;
        req_valid = 1'b0;
        req_op = 1'b0;
        req_link = '0;
        req_set = '0;
        req_lookup = '0;
        fil_valid = 1'b0;
        fil_kind = '0;
        fil_link = '0;
        fil_set = '0;
        fil_data = '0;
        fil_ret_credit = 1'b0;
        fil_ats_credit = '0;
        used_sets = '0;
        for (int key = 0; key < KEYS; key++) begin
            logic [35:0] page;
            page = 36'h0_0100_0000 + 36'(key * 4096);
            while (used_sets[set_index(lookup_key(2'(key % 4), make_lookup(key, page)))]) page = page + 36'd1;
            key_lookup[key] = make_lookup(key, page);
            key_set[key]    = set_index(lookup_key(2'(key % 4), key_lookup[key]));
            used_sets[key_set[key]] = 1'b1;
        end
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
        while (!crd_init_done) @(posedge clk);

        // Warm every key: miss, fill, replay
        for (int key = 0; key < KEYS; key++) begin
            logic [ATSCPL_W-1:0] completion;
            send(1'b0, key);
            repeat (12) @(posedge clk);
            completion = '0;
            completion[CP_FUNC_LSB +: 8]  = 8'h10;
            completion[CP_PAGE_LSB +: 36] = key_lookup[key][LK_PAGE_LSB +: 36];
            completion[CP_PPN_LSB +: 36]  = 36'(key);
            completion[CP_R]              = 1'b1;
            fil_valid <= 1'b1;
            fil_kind <= FIL_FILL;
            fil_link <= 2'(key % 4);
            fil_set <= key_set[key];
            fil_data <= completion;
            @(posedge clk);
            fil_valid <= 1'b0;
            while (crd_ready == 4'b0) @(posedge clk);
            send(1'b1, key);
            repeat (12) @(posedge clk);
        end

        // Offer a lookup whenever a credit allows, keys drawn at random
        measuring = 1'b1;
        start     = cycle;
        while (cycle - start < WINDOW) begin
            send(1'b0, $urandom_range(KEYS - 1, 0));
            offered = offered + 1;
        end
        measuring = 1'b0;
        $display("one bank, input loop %0d, return loop %0d: %0d hits in %0d cycles, %0.3f per cycle, %0d other responses",
                 INPUT_LOOP, RETURN_LOOP, hits, WINDOW, real'(hits) / real'(WINDOW), other);
        $finish;
    end

endmodule
