// ============================================================================
// atc_xcheck_tb.sv: four-state check of the top's outputs
// ============================================================================

`timescale 1ps / 1ps

module atc_xcheck_tb;

    import atc_pkg::*;

    localparam int NUM_BANKS     = 8;
    localparam int SCAN_W        = 2 * NUM_BANKS + 4;
    localparam int CLK_PERIOD    = 1000;
    localparam int MGMT_PERIOD   = 4000;
    localparam int CORE_RESET    = 16 * CLK_PERIOD;
    localparam int MGMT_RESET    = 4 * MGMT_PERIOD;
    localparam int RESET_STAGGER = 6250;
    localparam int HOST_DELAY    = 20;
    localparam int QUEUE_DEPTH   = 8;

    // ========================================================================
    // Clocks and ports
    // ========================================================================
    logic               clk              = 1'b0;
    logic               mgmt_clk         = 1'b0;
    logic               rst_n            = 1'b1;
    logic               mgmt_rst_n       = 1'b1;

    logic [3:0]         lkup_valid       = '0;
    logic [3:0]         lkup_ready;
    logic [359:0]       lkup_data        = '0;
    logic [3:0]         xreq_valid;
    logic [3:0]         xreq_ready       = '0;
    logic [319:0]       xreq_data;
    logic [3:0]         atsreq_valid;
    logic [287:0]       atsreq_data;
    logic [3:0]         atsreq_np_credit = '0;
    logic [3:0]         atsreq_p_credit  = '0;
    logic [3:0]         atscpl_valid     = '0;
    logic [447:0]       atscpl_data      = '0;
    logic [3:0]         atscpl_credit;
    logic               reg_req          = 1'b0;
    logic               reg_write        = 1'b0;
    logic [15:0]        reg_addr         = '0;
    logic [31:0]        reg_wdata        = '0;
    logic               reg_ack;
    logic [31:0]        reg_rdata;
    logic               scan_en          = 1'b0;
    logic               test_mode        = 1'b0;
    logic [SCAN_W-1:0]  scan_in          = '0;
    logic [SCAN_W-1:0]  scan_out;

    int                 mgmt_phase       = 1370;

    initial begin
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    // The management clock has the same start but an unrelated phase
    initial begin
        void'($value$plusargs("mgmt_phase=%d", mgmt_phase));
        #(mgmt_phase);
        forever #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;
    end

    // ========================================================================
    // Design under test
    // ========================================================================
    atc_top dut (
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
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ========================================================================
    // Failure reports
    // ========================================================================
    function automatic bit unknown(input logic [127:0] value);
        return (^value) === 1'bx;
    endfunction

    task automatic fail(input string message);
        $display("FAIL: %s at %0t ps", message, $time);
        $fatal(1);
    endtask

    // ========================================================================
    // Output checks
    // ========================================================================
    // Outputs are sampled on the falling edge of clk. The mgmt_clk phase
    // must keep its edges off that instant, or reg_ack is read while it
    // changes. Checking starts two clk cycles after both resets are asserted.
    // A chain end takes its reset through the registered reset tree, four
    // clk edges in a bank, so scan_out is checked only once the reset of its
    // clock has lasted its minimum length.
    bit      checking       = 1'b0;
    bit      core_reset_met = 1'b0;
    bit      mgmt_reset_met = 1'b0;
    longint  cycles_checked = 0;
    longint  cycle          = 0;

    always @(negedge clk) begin
        cycle++;
        if (checking) begin
            cycles_checked++;

            for (int l = 0; l < 4; l++) begin
                if (unknown(lkup_ready[l]))
                    fail($sformatf("lkup_ready[%0d] unknown", l));
                if (unknown(xreq_valid[l]))
                    fail($sformatf("xreq_valid[%0d] unknown", l));
                if (unknown(atsreq_valid[l]))
                    fail($sformatf("atsreq_valid[%0d] unknown", l));
                if (unknown(atscpl_credit[l]))
                    fail($sformatf("atscpl_credit[%0d] unknown", l));
            end

            if (unknown(reg_ack))
                fail("reg_ack unknown");

            for (int s = 0; s < SCAN_W - 1; s++) begin
                if (core_reset_met && unknown(scan_out[s]))
                    fail($sformatf("scan_out[%0d] unknown", s));
            end
            if (mgmt_reset_met && unknown(scan_out[SCAN_W-1]))
                fail($sformatf("scan_out[%0d] unknown", SCAN_W - 1));

            // Data only counts while its valid or acknowledge is high
            for (int l = 0; l < 4; l++) begin
                if (xreq_valid[l] && unknown(xreq_data[l*XREQ_W +: XREQ_W]))
                    fail($sformatf("xreq_data[%0d:%0d] unknown", l*XREQ_W+XREQ_W-1, l*XREQ_W));
                if (atsreq_valid[l] && unknown(atsreq_data[l*ATSREQ_W +: ATSREQ_W]))
                    fail($sformatf("atsreq_data[%0d:%0d] unknown", l*ATSREQ_W+ATSREQ_W-1, l*ATSREQ_W));
            end

            if (reg_ack && unknown(reg_rdata))
                fail("reg_rdata unknown");
        end
    end

    // ========================================================================
    // Link hosts
    // ========================================================================
    // Each host answers a translation request after HOST_DELAY cycles with a
    // 4 KB read-write translation, and sends the invalidations that the
    // sequence asks for. Inputs change on the falling edge of clk.
    logic [ATSCPL_W-1:0] host_queue    [0:4*QUEUE_DEPTH-1];
    longint              host_due      [0:4*QUEUE_DEPTH-1];
    int                  host_head     [0:3];
    int                  host_count    [0:3];
    int                  cpl_credits   [0:3];
    int                  np_owed       [0:3];
    int                  p_owed        [0:3];
    int                  ats_requests  [0:3];
    int                  inval_done    [0:3];
    int                  responses     [0:3];
    bit                  inval_asked   [0:3];
    logic [ATSCPL_W-1:0] inval_message [0:3];

    initial begin
        for (int l = 0; l < 4; l++) begin
            host_head[l]    = 0;
            host_count[l]   = 0;
            cpl_credits[l]  = 0;
            np_owed[l]      = 0;
            p_owed[l]       = 0;
            ats_requests[l] = 0;
            inval_done[l]   = 0;
            responses[l]    = 0;
            inval_asked[l]  = 1'b0;
        end
    end

    function automatic logic [ATSCPL_W-1:0] completion_for(input logic [ATSREQ_W-1:0] request);
        logic [ATSCPL_W-1:0] message;
        // The request's key fields sit where the completion carries them
        message                   = '0;
        message[CP_PAGE_LSB+35:0] = request[AR_PAGE_LSB+35:0];
        message[CP_KIND]          = 1'b0;
        message[CP_PPN_LSB +: 36] = request[AR_PAGE_LSB +: 36] ^ 36'h0_1234_5000;
        message[CP_R]             = 1'b1;
        message[CP_W]             = 1'b1;
        return message;
    endfunction

    task automatic host_push(input int link, input logic [ATSCPL_W-1:0] message, input longint due);
        int tail;
        if (host_count[link] == QUEUE_DEPTH)
            fail($sformatf("host queue of link %0d overflowed", link));
        tail                              = (host_head[link] + host_count[link]) % QUEUE_DEPTH;
        host_queue[link*QUEUE_DEPTH+tail] = message;
        host_due[link*QUEUE_DEPTH+tail]   = due;
        host_count[link]++;
    endtask

    always @(negedge clk) begin
        atsreq_np_credit = '0;
        atsreq_p_credit  = '0;
        atscpl_valid     = '0;

        for (int l = 0; l < 4; l++) begin
            if (rst_n) begin
                if (atscpl_credit[l])
                    cpl_credits[l]++;

                if (atsreq_valid[l]) begin
                    if (atsreq_data[l*ATSREQ_W + AR_KIND] == 1'b0) begin
                        ats_requests[l]++;
                        np_owed[l]++;
                        host_push(l, completion_for(atsreq_data[l*ATSREQ_W +: ATSREQ_W]), cycle + HOST_DELAY);
                    end else begin
                        inval_done[l]++;
                        p_owed[l]++;
                    end
                end

                if (xreq_valid[l] && xreq_ready[l]) begin
                    responses[l]++;
                    if (!unknown(xreq_data[l*XREQ_W + XR_STATUS_LSB +: 2]) &&
                        xreq_data[l*XREQ_W + XR_STATUS_LSB +: 2] != STATUS_OK)
                        fail($sformatf("xreq_data[%0d:%0d] status %0d", l*XREQ_W+XREQ_W-1, l*XREQ_W,
                                       xreq_data[l*XREQ_W + XR_STATUS_LSB +: 2]));
                end

                if (inval_asked[l]) begin
                    host_push(l, inval_message[l], cycle);
                    inval_asked[l] = 1'b0;
                end

                if (np_owed[l] > 0) begin
                    atsreq_np_credit[l] = 1'b1;
                    np_owed[l]--;
                end

                if (p_owed[l] > 0) begin
                    atsreq_p_credit[l] = 1'b1;
                    p_owed[l]--;
                end

                if (host_count[l] > 0 && cpl_credits[l] > 0 &&
                    host_due[l*QUEUE_DEPTH+host_head[l]] <= cycle) begin
                    atscpl_valid[l]                     = 1'b1;
                    atscpl_data[l*ATSCPL_W +: ATSCPL_W] = host_queue[l*QUEUE_DEPTH+host_head[l]];
                    host_head[l]                        = (host_head[l] + 1) % QUEUE_DEPTH;
                    host_count[l]--;
                    cpl_credits[l]--;
                end
            end
        end
    end

    // ========================================================================
    // Lookups
    // ========================================================================
    function automatic logic [LOOKUP_W-1:0] lookup_for(
        input logic [35:0] page,
        input logic [5:0]  offset,
        input logic        write,
        input logic [15:0] tag
    );
        logic [LOOKUP_W-1:0] lookup;
        lookup                       = '0;
        lookup[LK_TAG_LSB +: 16]     = tag;
        lookup[LK_WRITE]             = write;
        lookup[LK_OFFSET_LSB +: 6]   = offset;
        lookup[LK_PAGE_LSB +: 36]    = page;
        lookup[LK_PASID_LSB +: 20]   = 20'd1;
        lookup[LK_PASID_V]           = 1'b1;
        return lookup;
    endfunction

    function automatic logic [35:0] page_of(input int link, input int index);
        return 36'h0_0040_0000 + 36'(link * 36'h1_0000) + 36'(index * 36'h113);
    endfunction

    task automatic send_lookup(input int link, input logic [LOOKUP_W-1:0] lookup);
        @(negedge clk);
        lkup_valid[link]                     = 1'b1;
        lkup_data[link*LOOKUP_W +: LOOKUP_W] = lookup;
        while (!lkup_ready[link])
            @(negedge clk);
        @(negedge clk);
        lkup_valid[link]                     = 1'b0;
    endtask

    function automatic int total_responses();
        return responses[0] + responses[1] + responses[2] + responses[3];
    endfunction

    task automatic wait_responses(input int expected, input int limit);
        int waited;
        waited = 0;
        while (total_responses() < expected) begin
            @(negedge clk);
            waited++;
            if (waited > limit)
                fail($sformatf("%0d of %0d lookups answered", total_responses(), expected));
        end
    endtask

    task automatic first_lookups(input int link);
        send_lookup(link, lookup_for(page_of(link, 0), 6'd0, 1'b0, 16'h0100));
        send_lookup(link, lookup_for(page_of(link, 0), 6'd1, 1'b0, 16'h0101));
    endtask

    task automatic second_lookups(input int link);
        send_lookup(link, lookup_for(page_of(link, 0), 6'd2, 1'b0, 16'h0102));
        send_lookup(link, lookup_for(page_of(link, 0), 6'd3, 1'b1, 16'h0103));
        send_lookup(link, lookup_for(page_of(link, 1), 6'd4, 1'b0, 16'h0104));
    endtask

    // ========================================================================
    // Register port
    // ========================================================================
    task automatic register_access(
        input  logic        write,
        input  logic [15:0] address,
        input  logic [31:0] data,
        output logic [31:0] read_data
    );
        int waited;
        @(negedge mgmt_clk);
        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        waited    = 0;
        do begin
            @(negedge mgmt_clk);
            waited++;
            if (waited > 32)
                fail($sformatf("reg_ack missing for address 0x%04h", address));
        end while (!reg_ack);
        read_data = reg_rdata;
        reg_req   = 1'b0;
        reg_write = 1'b0;
        @(negedge mgmt_clk);
    endtask

    task automatic register_read(input logic [15:0] address, input logic [31:0] expected);
        logic [31:0] value;
        register_access(1'b0, address, 32'h0, value);
        if (value !== expected)
            fail($sformatf("reg_rdata 0x%08h at 0x%04h, expected 0x%08h", value, address, expected));
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] value;
        register_access(1'b1, address, data, value);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    string  order        = "core_first";
    longint idle_cycles  = 1000;
    longint total_cycles = 4000;

    task automatic reset_both();
        // The reset asserted first is also released first, and each is held
        // for exactly its minimum length
        if (order == "core_first") begin
            fork
                begin
                    rst_n = 1'b0;
                    #(CORE_RESET);
                    rst_n = 1'b1;
                    core_reset_met = 1'b1;
                end
                begin
                    #(RESET_STAGGER);
                    mgmt_rst_n = 1'b0;
                    #(MGMT_RESET);
                    mgmt_rst_n = 1'b1;
                    mgmt_reset_met = 1'b1;
                end
                begin
                    #(RESET_STAGGER + 2 * CLK_PERIOD);
                    checking = 1'b1;
                end
            join
        end else begin
            fork
                begin
                    mgmt_rst_n = 1'b0;
                    #(MGMT_RESET);
                    mgmt_rst_n = 1'b1;
                    mgmt_reset_met = 1'b1;
                end
                begin
                    #(RESET_STAGGER);
                    rst_n = 1'b0;
                    #(CORE_RESET);
                    rst_n = 1'b1;
                    core_reset_met = 1'b1;
                end
                begin
                    #(RESET_STAGGER + 2 * CLK_PERIOD);
                    checking = 1'b1;
                end
            join
        end
    endtask

    initial begin
        int waited;

        void'($value$plusargs("order=%s", order));
        void'($value$plusargs("cycles=%d", total_cycles));
        if (order != "core_first" && order != "mgmt_first")
            fail($sformatf("unknown order %s", order));

        // Clocks run over the unknown state before the resets, which are
        // asserted between clock edges
        repeat (8) @(posedge clk);
        #(300);
        reset_both();

        // Idle while the banks clear their tags and grant inbound credits
        while (cycle < idle_cycles)
            @(negedge clk);
        if (lkup_ready !== 4'hF)
            fail("lkup_ready low after the tag clear");
        for (int l = 0; l < 4; l++) begin
            if (cpl_credits[l] != INBOUND_DEPTH)
                fail($sformatf("%0d atscpl_credit pulses on link %0d", cpl_credits[l], l));
        end

        xreq_ready = 4'hF;
        for (int l = 0; l < 4; l++) begin
            np_owed[l] = 2;
            p_owed[l]  = 1;
        end

        // Misses, a lookup that waits on the pending way, and register reads
        fork
            first_lookups(0);
            first_lookups(1);
            first_lookups(2);
            first_lookups(3);
            begin
                register_read(16'h0000, 32'h4154_4331);
                register_read(16'h0004, 32'h0000_1048);
                register_read(16'h0008, 32'h0000_0001);
                register_write(16'h0010, 32'h0000_0030);
                register_read(16'h0010, 32'h0000_0030);

                // Every event counter, DROPPED0 to PARITY
                for (int address = 'h20; address <= 'h38; address += 4)
                    register_read(16'(address), 32'h0000_0000);
            end
        join
        wait_responses(8, 600);

        // A hit, a write upgrade and a second page on every link
        fork
            second_lookups(0);
            second_lookups(1);
            second_lookups(2);
            second_lookups(3);
        join
        wait_responses(20, 600);

        // Invalidation of link 0's first page, then a miss on it
        inval_message[0]                        = '0;
        inval_message[0][CP_KIND]               = 1'b1;
        inval_message[0][CP_PASID_V]            = 1'b1;
        inval_message[0][CP_PASID_LSB +: 20]    = 20'd1;
        inval_message[0][IV_PAGE_LSB +: 36]     = page_of(0, 0);
        inval_message[0][IV_ITAG_LSB +: 5]      = 5'd3;
        inval_asked[0]                          = 1'b1;

        waited = 0;
        while (inval_done[0] == 0) begin
            @(negedge clk);
            waited++;
            if (waited > 2500)
                fail("no invalidation completion on link 0");
        end

        send_lookup(0, lookup_for(page_of(0, 0), 6'd5, 1'b0, 16'h0105));
        wait_responses(21, 600);
        if (ats_requests[0] != 4)
            fail($sformatf("link 0 sent %0d translation requests, expected 4", ats_requests[0]));

        register_read(16'h0020, 32'h0000_0000);

        while (cycle < total_cycles)
            @(negedge clk);

        $display("PASS: %0d clk cycles checked, %s, %0d lookups answered",
                 cycles_checked, order, total_responses());
        $finish;
    end

endmodule
