// ============================================================================
// atc_top_unit_tb.sv: unit testbench of the top
// ============================================================================

`timescale 1ps/1ps

module atc_top_unit_tb;
    import atc_pkg::*;

    // BANK_MODEL is defined when tb/unit/atc_bank_model.sv stands in for the
    // partition RTL; the checks on its internal credits need it.
    parameter int NUM_BANKS = 8;

    localparam int  CLK_PERIOD  = 1000;
    localparam int  MGMT_PERIOD = 4000;
    localparam int  CPL_DELAY   = 20;
    localparam int  WARM_PAGES  = 64;

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------
    logic                          clk = 1'b0;
    logic                          mgmt_clk = 1'b0;
    logic                          rst_n = 1'b0;
    logic                          mgmt_rst_n = 1'b0;
    logic [3:0]                    lkup_valid;
    logic [3:0]                    lkup_ready;
    logic [4*LOOKUP_W-1:0]         lkup_data;
    logic [3:0]                    xreq_valid;
    logic [3:0]                    xreq_ready;
    logic [4*XREQ_W-1:0]           xreq_data;
    logic [3:0]                    atsreq_valid;
    logic [4*ATSREQ_W-1:0]         atsreq_data;
    logic [3:0]                    atsreq_np_credit;
    logic [3:0]                    atsreq_p_credit;
    logic [3:0]                    atscpl_valid;
    logic [4*ATSCPL_W-1:0]         atscpl_data;
    logic [3:0]                    atscpl_credit;
    logic                          reg_req = 1'b0;
    logic                          reg_write = 1'b0;
    logic [15:0]                   reg_addr = '0;
    logic [31:0]                   reg_wdata = '0;
    logic                          reg_ack;
    logic [31:0]                   reg_rdata;
    logic [2*NUM_BANKS+3:0]        scan_in = '0;
    logic [2*NUM_BANKS+3:0]        scan_out;

    always #(CLK_PERIOD/2) clk = ~clk;
    always #(MGMT_PERIOD/2) mgmt_clk = ~mgmt_clk;

    atc_top #(
        .NUM_BANKS (NUM_BANKS)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .mgmt_clk         (mgmt_clk),
        .mgmt_rst_n       (mgmt_rst_n),
        .lkup_valid       (lkup_valid),
        .lkup_ready       (lkup_ready),
        .lkup_data        (lkup_data),
        .xreq_valid       (xreq_valid),
        .xreq_ready       (xreq_ready),
        .xreq_data        (xreq_data),
        .atsreq_valid     (atsreq_valid),
        .atsreq_data      (atsreq_data),
        .atsreq_np_credit (atsreq_np_credit),
        .atsreq_p_credit  (atsreq_p_credit),
        .atscpl_valid     (atscpl_valid),
        .atscpl_data      (atscpl_data),
        .atscpl_credit    (atscpl_credit),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    int   cycle;
    int   errors;
    int   sent_lookups;
    int   received;
    int   ats_requests;
    int   inv_completions;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string text);
        errors = errors + 1;
        $display("ERROR %0d: %s", cycle, text);
    endtask

    function automatic logic [35:0] reference_ppn(input int link, input logic [35:0] page);
        return page ^ 36'h0_5A5A_5A5A ^ (36'(link) << 30);
    endfunction

    // ------------------------------------------------------------------------
    // DMA engines
    // ------------------------------------------------------------------------
    logic [3:0]  dma_enable;
    int          dma_remaining [0:3];
    logic [3:0]  dma_fixed;
    logic [35:0] dma_page      [0:3];
    logic [35:0] warm_page     [0:3][0:WARM_PAGES-1];
    logic [15:0] next_tag      [0:3];
    logic        expected      [0:3][0:65535];
    logic [41:0] expected_addr [0:3][0:65535];
    int          accept_cycle  [0:3][0:65535];
    int          outstanding   [0:3];
    int          latency_last;
    int          worst_wait;
    longint      latency_sum;
    int          window_base [0:3];
    int          answered_count [0:3];
    logic [3:0]  xreq_random;

    function automatic logic [LOOKUP_W-1:0] make_lookup(input int link, input logic [15:0] tag,
                                                        input logic [35:0] page);
        logic [LOOKUP_W-1:0] word;
        word                        = '0;
        word[LK_TAG_LSB +: 16]      = tag;
        word[LK_OFFSET_LSB +: 6]    = tag[5:0];
        word[LK_PAGE_LSB +: 36]     = page;
        word[LK_PASID_LSB +: 20]    = 20'h100 + 20'(link);
        word[LK_PASID_V]            = 1'b1;
        word[LK_FUNC_LSB +: 8]      = 8'(link + 1);
        return word;
    endfunction

    function automatic logic [35:0] pick_page(input int link);
        if (dma_fixed[link]) begin
            return dma_page[link];
        end
        return warm_page[link][$urandom_range(WARM_PAGES - 1)];
    endfunction

    for (genvar l = 0; l < 4; l++) begin : g_dma
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lkup_valid[l] <= 1'b0;
                outstanding[l] = 0;
                for (int t = 0; t < 65536; t++) expected[l][t] = 1'b0;
            end else begin
                if (lkup_valid[l] && lkup_ready[l]) begin
                    logic [15:0] tag;
                    tag = lkup_data[l*LOOKUP_W + LK_TAG_LSB +: 16];
                    if (expected[l][tag]) fail($sformatf("link %0d tag %0d reused", l, tag));
                    expected[l][tag]      = 1'b1;
                    expected_addr[l][tag] = {reference_ppn(l, lkup_data[l*LOOKUP_W + LK_PAGE_LSB +: 36]),
                                             lkup_data[l*LOOKUP_W + LK_OFFSET_LSB +: 6]};
                    accept_cycle[l][tag]  = cycle;
                    outstanding[l]        = outstanding[l] + 1;
                    sent_lookups          = sent_lookups + 1;
                    dma_remaining[l]      = dma_remaining[l] - 1;
                    lkup_valid[l] <= 1'b0;
                end
                if (dma_enable[l] && (dma_remaining[l] > 0)
                    && (!lkup_valid[l] || lkup_ready[l])) begin
                    lkup_valid[l] <= 1'b1;
                    lkup_data[l*LOOKUP_W +: LOOKUP_W] <= make_lookup(l, next_tag[l], pick_page(l));
                    next_tag[l] = next_tag[l] + 16'd1;
                end
            end
        end

        // West output monitor
        always @(posedge clk) begin
            if (rst_n && xreq_valid[l] && xreq_ready[l]) begin
                logic [XREQ_W-1:0] word;
                logic [15:0]       tag;
                word = xreq_data[l*XREQ_W +: XREQ_W];
                tag  = word[XR_TAG_LSB +: 16];
                if (!expected[l][tag]) begin
                    fail($sformatf("link %0d unexpected tag %0d", l, tag));
                end else begin
                    if (word[XR_STATUS_LSB +: 2] != STATUS_OK)
                        fail($sformatf("link %0d tag %0d status %0d", l, tag, word[XR_STATUS_LSB +: 2]));
                    if (word[XR_ADDR_LSB +: 42] != expected_addr[l][tag])
                        fail($sformatf("link %0d tag %0d address %h expected %h", l, tag,
                                       word[XR_ADDR_LSB +: 42], expected_addr[l][tag]));
                    if (word[XR_FUNC_LSB +: 8] != 8'(l + 1))
                        fail($sformatf("link %0d tag %0d function", l, tag));
                    if (word[79:72] != 8'd0)
                        fail("reserved bits of a translated request");
                    expected[l][tag] = 1'b0;
                    latency_last     = cycle - 1 - accept_cycle[l][tag];
                    if ((cycle - accept_cycle[l][tag]) > worst_wait) worst_wait = cycle - accept_cycle[l][tag];
                    answered_count[l] = answered_count[l] + 1;
                    latency_sum       = latency_sum + (cycle - 1 - accept_cycle[l][tag]);
                    outstanding[l]   = outstanding[l] - 1;
                    received         = received + 1;
                end
            end
        end

        always @(posedge clk) begin
            xreq_ready[l] <= xreq_random[l] ? ($urandom_range(3) != 0) : 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Link controllers
    // ------------------------------------------------------------------------
    logic [ATSCPL_W-1:0] cpl_queue  [0:3][0:63];
    int                  cpl_due    [0:3][0:63];
    int                  cpl_count  [0:3];
    int                  cpl_credit [0:3];
    int                  np_owed    [0:3];
    int                  p_owed     [0:3];
    int                  np_held    [0:3];
    int                  p_held     [0:3];
    logic                cache_up   [0:3];
    logic [31:0]         itags_done [0:3];

    task automatic queue_completion(input int link, input logic [ATSCPL_W-1:0] word, input int due);
        if (cpl_count[link] >= 64) $fatal(1, "testbench completion queue overflow");
        cpl_queue[link][cpl_count[link]] = word;
        cpl_due[link][cpl_count[link]]   = due;
        cpl_count[link]                  = cpl_count[link] + 1;
    endtask

    for (genvar l = 0; l < 4; l++) begin : g_host
        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                atscpl_valid[l]     <= 1'b0;
                atsreq_np_credit[l] <= 1'b0;
                atsreq_p_credit[l]  <= 1'b0;
                cpl_count[l]  = 0;
                cpl_credit[l] = 0;
                np_owed[l]    = 8;
                p_owed[l]     = 2;
                np_held[l]    = 0;
                p_held[l]     = 0;
                cache_up[l]   = 1'b0;
                itags_done[l] = '0;
            end else begin
                // Credits from the cache, which also show it is out of reset
                if (atscpl_credit[l]) begin
                    cache_up[l]   = 1'b1;
                    cpl_credit[l] = cpl_credit[l] + 1;
                    if (cpl_credit[l] > INBOUND_DEPTH) fail($sformatf("link %0d atscpl credit overflow", l));
                end

                // Requests from the cache
                if (atsreq_valid[l]) begin
                    logic [ATSREQ_W-1:0] word;
                    word = atsreq_data[l*ATSREQ_W +: ATSREQ_W];
                    if (word[0] == 1'b0) begin
                        logic [ATSCPL_W-1:0] cpl;
                        if (np_held[l] == 0) fail($sformatf("link %0d translation request without credit", l));
                        np_held[l] = np_held[l] - 1;
                        np_owed[l] = np_owed[l] + 1;
                        ats_requests = ats_requests + 1;
                        cpl                      = '0;
                        cpl[CP_FUNC_LSB +: 8]    = word[AR_FUNC_LSB +: 8];
                        cpl[CP_PASID_V]          = word[AR_PASID_V];
                        cpl[CP_PASID_LSB +: 20]  = word[AR_PASID_LSB +: 20];
                        cpl[CP_PRIV]             = word[AR_PRIV];
                        cpl[CP_PAGE_LSB +: 36]   = word[AR_PAGE_LSB +: 36];
                        cpl[CP_PPN_LSB +: 36]    = reference_ppn(l, word[AR_PAGE_LSB +: 36]);
                        cpl[CP_R]                = 1'b1;
                        cpl[CP_W]                = 1'b1;
                        cpl[CP_EXE]              = 1'b1;
                        if (word[71:69] != 3'd0) fail("reserved bits of an ATS request");
                        queue_completion(l, cpl, cycle + CPL_DELAY);
                    end else begin
                        if (p_held[l] == 0) fail($sformatf("link %0d invalidation completion without credit", l));
                        p_held[l] = p_held[l] - 1;
                        p_owed[l] = p_owed[l] + 1;
                        inv_completions = inv_completions + 1;
                        if (word[43:41] != 3'd1) fail("invalidation completion count");
                        if (word[8:1] != 8'(l + 1)) fail("invalidation completion function");
                        itags_done[l] = itags_done[l] | word[40:9];
                    end
                end

                // Credits to the cache
                atsreq_np_credit[l] <= 1'b0;
                atsreq_p_credit[l]  <= 1'b0;
                if (cache_up[l] && (np_owed[l] > 0)) begin
                    atsreq_np_credit[l] <= 1'b1;
                    np_owed[l] = np_owed[l] - 1;
                    np_held[l] = np_held[l] + 1;
                end
                if (cache_up[l] && (p_owed[l] > 0)) begin
                    atsreq_p_credit[l] <= 1'b1;
                    p_owed[l] = p_owed[l] - 1;
                    p_held[l] = p_held[l] + 1;
                end

                // Completions and invalidations in order
                atscpl_valid[l] <= 1'b0;
                if ((cpl_count[l] > 0) && (cpl_due[l][0] <= cycle) && (cpl_credit[l] > 0)) begin
                    atscpl_valid[l] <= 1'b1;
                    atscpl_data[l*ATSCPL_W +: ATSCPL_W] <= cpl_queue[l][0];
                    cpl_credit[l] = cpl_credit[l] - 1;
                    for (int i = 0; i < 63; i++) begin
                        cpl_queue[l][i] = cpl_queue[l][i+1];
                        cpl_due[l][i]   = cpl_due[l][i+1];
                    end
                    cpl_count[l] = cpl_count[l] - 1;
                end
            end
        end
    end

    task automatic send_invalidation(input int link, input logic [4:0] itag);
        logic [ATSCPL_W-1:0] word;
        word                     = '0;
        word[CP_KIND]            = 1'b1;
        word[CP_FUNC_LSB +: 8]   = 8'(link + 1);
        word[CP_PASID_V]         = 1'b1;
        word[CP_PASID_LSB +: 20] = 20'h100 + 20'(link);
        word[IV_RANGE_LSB +: 6]  = 6'd36;
        word[IV_ITAG_LSB +: 5]   = itag;
        queue_completion(link, word, cycle);
    endtask

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    int acks_seen;
    int acks_expected;

    always @(posedge mgmt_clk) begin
        if (reg_ack) begin
            acks_seen = acks_seen + 1;
            if (!reg_req) fail("reg_ack without a request");
        end
    end

    task automatic register_access(input logic write, input logic [15:0] addr,
                                   input logic [31:0] wdata, output logic [31:0] rdata);
        int wait_cycles;
        @(posedge mgmt_clk);
        reg_req   <= 1'b1;
        reg_write <= write;
        reg_addr  <= addr;
        reg_wdata <= wdata;
        wait_cycles = 0;
        do begin
            @(posedge mgmt_clk);
            wait_cycles++;
        end while (!reg_ack && (wait_cycles < 200));
        if (!reg_ack) fail($sformatf("register access %h timed out", addr));
        acks_expected = acks_expected + 1;
        rdata = reg_rdata;
        reg_req <= 1'b0;
        @(posedge mgmt_clk);
    endtask

    task automatic expect_register(input logic [15:0] addr, input logic [31:0] value);
        logic [31:0] data;
        register_access(1'b0, addr, '0, data);
        if (data !== value) fail($sformatf("register %h read %h expected %h", addr, data, value));
    endtask

    // ------------------------------------------------------------------------
    // Idle checks
    // ------------------------------------------------------------------------
    logic [NUM_BANKS-1:0] bank_pool_full;
    logic [NUM_BANKS-1:0] fill_pool_full;
    logic [NUM_BANKS-1:0] model_credits_full;
    logic [3:0]           link_pool_full;
    logic [3:0]           slot_pools_full;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_check
        assign bank_pool_full[b] = (dut.u_issue.g_bank_pool[b].u_bank.count
                                    - 3'(dut.u_issue.g_bank_pool[b].u_bank.taken)) == 3'(BANK_QUEUE_DEPTH);
        assign fill_pool_full[b] = (dut.u_fill_arbiter.g_pool[b].u_fill.count
                                    - 2'(dut.u_fill_arbiter.g_pool[b].u_fill.taken)) == 2'(FILL_QUEUE_DEPTH);
`ifdef BANK_MODEL
        assign model_credits_full[b] = (dut.g_bank[b].u_bank.ret_credits == RETURN_DEPTH)
                                     && (dut.g_bank[b].u_bank.ats_credits == 4'hF);
`else
        assign model_credits_full[b] = 1'b1;
`endif
    end

    for (genvar l = 0; l < 4; l++) begin : g_link_check
        logic [NUM_BANKS-1:0] slot_full;
        logic [NUM_BANKS-1:0] replay_empty;

        assign link_pool_full[l] = (dut.u_issue.g_link[l].u_link.count
                                    - 5'(dut.u_issue.g_link[l].u_link.taken)) == 5'(LINK_QUEUE_DEPTH);

        for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
            assign slot_full[b]    = (dut.u_issue.g_link[l].g_pool[b].u_slot.count
                                      - 5'(dut.u_issue.g_link[l].g_pool[b].u_slot.taken)) == 5'(SLOTS_PER_LINK);
            assign replay_empty[b] = (dut.u_issue.g_link[l].g_pool[b].u_replay.count
                                      - 5'(dut.u_issue.g_link[l].g_pool[b].u_replay.taken)) == 5'd0;
        end

        assign slot_pools_full[l] = (&slot_full) & (&replay_empty);
    end

    task automatic check_idle(input string phase);
        int waited;
        waited = 0;
        while (((outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3]) != 0) && (waited < 5000)) begin
            @(posedge clk);
            waited++;
        end
        repeat (60) @(posedge clk);
        for (int l = 0; l < 4; l++) begin
            if (outstanding[l] != 0) fail($sformatf("%s: link %0d has %0d lookups unanswered", phase, l, outstanding[l]));
        end
        if (!(&bank_pool_full)) fail($sformatf("%s: bank input credits not returned", phase));
        if (!(&fill_pool_full)) fail($sformatf("%s: fill credits not returned", phase));
        if (!(&model_credits_full)) fail($sformatf("%s: bank return or ATS credits not returned", phase));
        if (!(&link_pool_full)) fail($sformatf("%s: link output credits not returned", phase));
        if (!(&slot_pools_full)) fail($sformatf("%s: waiting slot or replay counts not at rest", phase));
        $display("%0d: %s idle check done, %0d errors so far", cycle, phase, errors);
    endtask

    task automatic run_lookups(input logic [3:0] links, input int count_each);
        for (int l = 0; l < 4; l++) begin
            dma_remaining[l] = links[l] ? count_each : 0;
        end
        dma_enable = links;
        wait ((dma_remaining[0] == 0) && (dma_remaining[1] == 0)
              && (dma_remaining[2] == 0) && (dma_remaining[3] == 0));
        dma_enable = '0;
    endtask

    // ------------------------------------------------------------------------
    // Port behaviour during reset
    // ------------------------------------------------------------------------
    always @(negedge rst_n) begin
        #1;
        if ((lkup_ready | xreq_valid | atsreq_valid | atscpl_credit) != '0)
            fail("port not closed at core reset assertion");
    end

    always @(posedge clk) begin
        if (!rst_n && ((lkup_ready | xreq_valid | atsreq_valid | atscpl_credit) != '0))
            fail("port open during core reset");
    end

    // Control outputs are never unknown once the first reset has been applied
    always @(posedge clk) begin
        if ((cycle > 8) && ((^{lkup_ready, xreq_valid, atsreq_valid, atscpl_credit, reg_ack, scan_out}) === 1'bx))
            fail($sformatf("unknown value on a control output %b %b %b %b %b %b", lkup_ready, xreq_valid, atsreq_valid, atscpl_credit, reg_ack, scan_out));
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task automatic wait_ready;
        int limit;
        limit = 0;
        while ((lkup_ready != 4'hF) && (limit < 500)) begin
            @(posedge clk);
            limit++;
        end
        if (lkup_ready != 4'hF) fail("lkup_ready did not rise after reset");
    endtask

    initial begin
        logic [31:0] data;
        int          start_cycle;
        int          start_received;
        real         rate;

        errors          = 0;
        worst_wait      = 0;
        cycle           = 0;
        sent_lookups    = 0;
        received        = 0;
        ats_requests    = 0;
        inv_completions = 0;
        acks_seen       = 0;
        acks_expected   = 0;
        dma_enable      = '0;
        dma_fixed       = '0;
        xreq_random     = '0;
        lkup_data       = '0;
        atscpl_data     = '0;
        for (int l = 0; l < 4; l++) begin
            next_tag[l]      = 16'(l * 4096);
            answered_count[l] = 0;
            dma_remaining[l] = 0;
            dma_page[l]      = '0;
            for (int i = 0; i < WARM_PAGES; i++) begin
                warm_page[l][i] = {4'd0, $urandom};
            end
        end

        repeat (20) @(posedge clk);
        rst_n      = 1'b1;
        mgmt_rst_n = 1'b1;
        wait_ready();
        $display("%0d: banks ready", cycle);

        // Registers
        expect_register(16'h0000, 32'h4154_4331);
        expect_register(16'h0004, {16'd0, 8'd16, 4'd4, 4'(NUM_BANKS)});
        expect_register(16'h0008, 32'd1);
        expect_register(16'h0100, 32'd0);

        // Cold misses, then the warm set is filled
        run_lookups(4'hF, 400);
        check_idle("warm-up");
        $display("%0d: %0d ATS requests", cycle, ats_requests);

        // Latency of one uncontended hit
        dma_fixed   = 4'h1;
        dma_page[0] = warm_page[0][0];
        run_lookups(4'h1, 1);
        repeat (30) @(posedge clk);
        run_lookups(4'h1, 1);
        repeat (30) @(posedge clk);
        if (latency_last != 9) fail($sformatf("hit latency %0d cycles, expected 9", latency_last));
        $display("%0d: hit latency %0d cycles", cycle, latency_last);
        dma_fixed = '0;

        // Sustained hits on all links, measured in a window away from both ends
        fork
            run_lookups(4'hF, 3000);
            begin
                repeat (300) @(posedge clk);
                start_cycle    = cycle;
                start_received = received;
                latency_sum    = 0;
                for (int l = 0; l < 4; l++) window_base[l] = answered_count[l];
                repeat (2000) @(posedge clk);
                $display("%0d: per link %0d %0d %0d %0d", cycle, answered_count[0] - window_base[0],
                         answered_count[1] - window_base[1], answered_count[2] - window_base[2],
                         answered_count[3] - window_base[3]);
                $display("%0d: mean latency %0.2f cycles", cycle, real'(latency_sum) / real'(received - start_received));
                rate = real'(received - start_received) / real'(cycle - start_cycle);
                $display("%0d: sustained %0.3f hits per cycle over %0d cycles, %0d ATS requests so far", cycle, rate, cycle - start_cycle, ats_requests);
            end
        join
        check_idle("sustained");
        if (rate < ((NUM_BANKS == 8) ? 3.6 : 3.3)) fail("sustained rate below the target");

        // Four links on one bank and set, served in turn
        begin
            int          answered [0:3];
            int          base     [0:3];
            logic [35:0] page;
            logic [7:0]  target_set;
            logic [2:0]  target_bank;
            bit          found_page;
            target_set  = 8'h5C;
            target_bank = 3'd1;
            for (int l = 0; l < 4; l++) begin
                page = 36'h4000_0000;
                found_page = 0;
                while (!found_page) begin
                    logic [KEY_W-1:0] key;
                    page[35:8] = 28'($urandom);
                    key        = lookup_key(2'(l), make_lookup(l, 16'd0, page));
                    page[7:0]  = target_set ^ fold_tag_fields(key);
                    key        = lookup_key(2'(l), make_lookup(l, 16'd0, page));
                    found_page = (bank_index(key, NUM_BANKS) == target_bank) && (set_index(key) == target_set);
                end
                dma_page[l] = page;
                $display("link %0d shared page %h bank %0d set %h", l, page,
                         bank_index(lookup_key(2'(l), make_lookup(l, 16'd0, page)), NUM_BANKS),
                         set_index(lookup_key(2'(l), make_lookup(l, 16'd0, page))));
            end
            dma_fixed = 4'hF;
            run_lookups(4'hF, 2);
            check_idle("shared set warm-up");
            fork
                run_lookups(4'hF, 300);
                begin
                    repeat (100) @(posedge clk);
                    for (int l = 0; l < 4; l++) base[l] = answered_count[l];
                    repeat (200) @(posedge clk);
                    for (int l = 0; l < 4; l++) begin
                        answered[l] = answered_count[l] - base[l];
                        if (answered[l] < 10)
                            fail($sformatf("link %0d answered %0d times in 200 cycles on a shared set", l, answered[l]));
                    end
                    $display("%0d: shared set answers %0d %0d %0d %0d", cycle,
                             answered[0], answered[1], answered[2], answered[3]);
                end
            join
            check_idle("shared set");
            dma_fixed = '0;
        end

        // Random back-pressure at the west port
        xreq_random = 4'hF;
        run_lookups(4'hF, 1000);
        xreq_random = '0;
        check_idle("back-pressure");

        // Invalidation in traffic: the walk clears link 1's entries
        fork
            run_lookups(4'hF, 600);
            begin
                repeat (200) @(posedge clk);
                send_invalidation(1, 5'd7);
                repeat (100) @(posedge clk);
                send_invalidation(1, 5'd9);
            end
        join
        check_idle("invalidation");
        if (itags_done[1] != ((32'd1 << 7) | (32'd1 << 9))) fail("invalidation completions missing");

        // Error injection command and a counter
        register_access(1'b1, 16'h0010, 32'h0000_0031, data);
        repeat (40) @(posedge clk);
        expect_register(16'h0010, 32'h0000_0031);
`ifdef BANK_MODEL
        expect_register(16'h0038, 32'd1);
`endif
        register_access(1'b1, 16'h0038, 32'd0, data);
        expect_register(16'h0038, 32'd0);
`ifdef BANK_MODEL
        if (dut.g_bank[3].u_bank.injects_seen != 1) fail("inject command did not reach bank 3");
`endif

        // Core reset in mid-traffic, with a register read held through it
        fork
            run_lookups(4'hF, 300);
            begin
                repeat (150) @(posedge clk);
                #(CLK_PERIOD / 3);
                rst_n = 1'b0;
                dma_remaining[0] = 0;
                dma_remaining[1] = 0;
                dma_remaining[2] = 0;
                dma_remaining[3] = 0;
            end
        join
        @(posedge mgmt_clk);
        reg_req   <= 1'b1;
        reg_write <= 1'b0;
        reg_addr  <= 16'h0000;
        repeat (16) @(posedge clk);
        #(CLK_PERIOD / 3);
        rst_n = 1'b1;
        begin
            int wait_cycles;
            wait_cycles = 0;
            while (!reg_ack && (wait_cycles < 200)) begin
                @(posedge mgmt_clk);
                wait_cycles++;
            end
            if (!reg_ack) fail("held register read not answered after core reset");
            else if (reg_rdata != 32'h4154_4331) fail("held register read data");
            acks_expected = acks_expected + 1;
            @(posedge mgmt_clk);
            reg_req <= 1'b0;
            @(posedge mgmt_clk);
        end
        wait_ready();
        repeat (10) @(posedge clk);
        for (int l = 0; l < 4; l++) begin
            if (cpl_credit[l] != INBOUND_DEPTH) fail($sformatf("link %0d got %0d atscpl credits after reset", l, cpl_credit[l]));
        end
        run_lookups(4'hF, 200);
        check_idle("after core reset");

        // Management reset alone during an access, then a register access
        @(posedge mgmt_clk);
        reg_req   <= 1'b1;
        reg_write <= 1'b1;
        reg_addr  <= 16'h0010;
        reg_wdata <= 32'h0000_0002;
        @(posedge mgmt_clk);
        #(MGMT_PERIOD / 3);
        mgmt_rst_n = 1'b0;
        reg_req   <= 1'b0;
        repeat (4) @(posedge mgmt_clk);
        #(MGMT_PERIOD / 3);
        mgmt_rst_n = 1'b1;
        repeat (4) @(posedge mgmt_clk);
        expect_register(16'h0000, 32'h4154_4331);
        run_lookups(4'hF, 200);
        check_idle("after management reset");

        repeat (20) @(posedge mgmt_clk);
        if (acks_seen != acks_expected) fail($sformatf("%0d acknowledges for %0d accesses", acks_seen, acks_expected));
        $display("lookups %0d, responses %0d, ATS requests %0d, invalidation completions %0d",
                 sent_lookups, received, ats_requests, inv_completions);
        if (errors == 0) $display("PASS");
        else $display("FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #(200_000_000);
        $display("FAIL: timeout");
        $finish;
    end

endmodule
