// ============================================================================
// atc_tb.sv: self-checking testbench of atc_top
// ============================================================================

`timescale 1ns / 1ps

module atc_tb;

    import atc_tb_pkg::*;
    import atc_ref_pkg::*;
    import atc_link_pkg::*;
    import atc_dma_pkg::*;

    // Bank count of the design. The six-bank build (make bench-six) defines
    // ATC_TB_BANKS, and only that build overrides the design's parameter,
    // because the sign-off runs also take this bench to the netlists.
`ifdef ATC_TB_BANKS
    localparam int BANKS  = `ATC_TB_BANKS;
`else
    localparam int BANKS  = MAX_BANKS;
`endif
    localparam int SCAN_W = 2 * BANKS + 4;

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================
    logic               clk        = 1'b0;
    logic               mgmt_clk   = 1'b0;
    logic               rst_n      = 1'b1;
    logic               mgmt_rst_n = 1'b1;
    real                period_ns      = 1.0;
    real                mgmt_period_ns = 4.017;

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
    logic               reg_req;
    logic               reg_write;
    logic [15:0]        reg_addr;
    logic [31:0]        reg_wdata;
    logic               reg_ack;
    logic [31:0]        reg_rdata;
    logic               scan_en          = 1'b0;
    logic               test_mode        = 1'b0;
    logic [SCAN_W-1:0]  scan_in          = '0;
    logic [SCAN_W-1:0]  scan_out;

    // ========================================================================
    // Design under test
    // ========================================================================
`ifdef ATC_TB_BANKS
    atc_top #(.NUM_BANKS(BANKS)) dut (
`else
    atc_top dut (
`endif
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
    // Register port requester
    // ========================================================================
    logic checks_on = 1'b0;

    atc_reg_driver u_reg (
        .mgmt_clk   (mgmt_clk),
        .mgmt_rst_n (mgmt_rst_n),
        .rst_n      (rst_n),
        .checks_on  (checks_on),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata)
    );

    // ========================================================================
    // Bench state
    // ========================================================================
    atc_ref_model  model;
    atc_link_host  hosts   [NUM_LINKS];
    atc_dma_source sources [NUM_LINKS];
    atc_random     rng;

    string         test_name       = "workload";
    logic [63:0]   seed            = 64'd1;
    int            num_banks       = MAX_BANKS;
    longint        cycle           = 0;
    longint        watchdog_cycles = 60000;
    bit            saturate        = 0;
    bit            bench_in_reset  = 0;
    bit            reset_seen      = 0;
    bit            junk_in_reset   = 0;
    longint        core_resets     = 0;

    // Measurement windows
    bit            window_open     = 0;
    longint        window_xfers    [NUM_LINKS];
    longint        window_requests = 0;
    bit            measure_latency = 0;
    int            latency_max     = 0;
    int            latency_min     = 1000;
    int            latency_count   = 0;
    real           workload_hits   = 0.0;
    bit            warm_capped     = 1;

    // Progress: a link with lookups outstanding must answer within this many
    // cycles spent waiting on the cache alone. Cycles in which the host still
    // owes the link a message, holds it back, or has an invalidation of the link
    // outstanding do not count, and a sent invalidation restarts the count,
    // because a walk sends all of the link's outstanding requests again.
    int            stuck          [NUM_LINKS] = '{default: 0};
    int            stuck_limit    = 1500;

    // Pool probe
    page_key_t     probe_key      [NUM_LINKS];
    int            probe_base     [NUM_LINKS];
    bit            probe_valid    = 0;

    // ========================================================================
    // Clock edge: sample the ports, step the emulators, drive the next inputs
    // ========================================================================
    always @(posedge clk) begin
        bit [3:0] ready_sample;
        bench_cycle = cycle;
        cycle <= cycle + 1;
        if (!rst_n)
            reset_seen = 1;
        if (model != null && reset_seen) begin
            if (!rst_n) begin
                if (checks_on && (lkup_ready != 4'h0 || xreq_valid != 4'h0 ||
                                  atsreq_valid != 4'h0 || atscpl_credit != 4'h0))
                    bench_fail($sformatf("port active during core reset: lkup_ready %h xreq_valid %h atsreq_valid %h atscpl_credit %h",
                                         lkup_ready, xreq_valid, atsreq_valid, atscpl_credit));
                if (!bench_in_reset) begin
                    bench_in_reset = 1;
                    core_resets++;
                    model.core_reset();
                    for (int l = 0; l < NUM_LINKS; l++) begin
                        hosts[l].reset();
                        sources[l].reset();
                    end
                end
                for (int l = 0; l < NUM_LINKS; l++) begin
                    sources[l].step(cycle, 1'b0);
                    if (sources[l].offering) begin
                        lkup_valid[l] <= 1'b1;
                        lkup_data[l*90 +: 90] <= sources[l].current;
                    end else begin
                        lkup_valid[l] <= junk_in_reset;
                        lkup_data[l*90 +: 90] <= {rng.next64(), rng.next64()};
                    end
                end
                xreq_ready       <= 4'h0;
                atsreq_np_credit <= 4'h0;
                atsreq_p_credit  <= 4'h0;
                atscpl_valid     <= 4'h0;
            end else begin
                bench_in_reset = 0;
                ready_sample = lkup_ready;
                for (int l = 0; l < NUM_LINKS; l++) begin

                    // Emulators
                    sources[l].step(cycle, lkup_valid[l] && ready_sample[l]);
                    hosts[l].step(cycle, xreq_valid[l], xreq_data[l*80 +: 80],
                                  atsreq_valid[l], atsreq_data[l*72 +: 72], atscpl_credit[l]);
                    if (atsreq_valid[l] && atsreq_data[l*72] == 1'b0 && window_open)
                        window_requests++;

                    // Progress
                    if (hosts[l].last_status >= 0 || model.pending_count(l) == 0 ||
                        hosts[l].last_inval_sent == cycle + 1)
                        stuck[l] = 0;
                    else if (hosts[l].ready_percent >= 50 && hosts[l].np_limit > 0 &&
                             !hosts[l].hold_all && hosts[l].queue.size() == 0 &&
                             model.invals_live(l) == 0)
                        stuck[l]++;
                    if (stuck[l] == stuck_limit)
                        bench_fail($sformatf("link %0d answered nothing in %0d cycles of waiting on the cache, with %0d lookups outstanding",
                                             l, stuck_limit, model.pending_count(l)));

                    // Windows and latency
                    if (hosts[l].last_status >= 0) begin
                        if (window_open)
                            window_xfers[l]++;
                        if (measure_latency) begin
                            int latency;
                            latency = int'(cycle - 1 - hosts[l].last_accepted);
                            latency_count++;
                            if (latency > latency_max)
                                latency_max = latency;
                            if (latency < latency_min)
                                latency_min = latency;
                        end
                    end

                    // Next inputs
                    lkup_valid[l]           <= sources[l].offering;
                    lkup_data[l*90 +: 90]   <= sources[l].current;
                    xreq_ready[l]           <= hosts[l].ready_now;
                    atsreq_np_credit[l]     <= hosts[l].np_pulse;
                    atsreq_p_credit[l]      <= hosts[l].p_pulse;
                    atscpl_valid[l]         <= hosts[l].out_cpl_valid;
                    atscpl_data[l*112 +: 112] <= hosts[l].out_cpl_data;
                end
            end
        end
    end

    // ========================================================================
    // Small helpers
    // ========================================================================
    task automatic tick(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic mgmt_tick(input int count);
        repeat (count) @(posedge mgmt_clk);
    endtask

    function automatic page_key_t random_fields();
        page_key_t   fields;
        logic [63:0] bits;
        bits               = rng.next64();
        fields.func        = rng.chance(50) ? 8'(rng.below(4)) : bits[63:56];
        fields.pasid_valid = rng.chance(50);
        fields.pasid       = rng.chance(50) ? 20'(rng.below(64)) : 20'(rng.next64());
        if (!fields.pasid_valid)
            fields.pasid = 20'h0;
        fields.priv        = rng.chance(30);
        fields.page        = bits[35:0];
        return fields;
    endfunction

    // A key of the link in the given bank and set (-1 leaves either free)
    function automatic page_key_t aim(int link, int bank, int set);
        page_key_t fields;
        for (int attempt = 0; attempt < 4000; attempt++) begin
            fields = random_fields();
            if (set >= 0) begin
                fields.page[7:0] = 8'h00;
                fields.page[7:0] = 8'(set) ^ key_set(make_key(link, fields));
            end
            if (bank < 0 || key_bank(make_key(link, fields), num_banks) == bank)
                return fields;
        end
        bench_fail($sformatf("no key found for link %0d bank %0d set %0d", link, bank, set));
        return fields;
    endfunction

    // Sets that directed cases keep to themselves
    bit set_claimed [int];

    function automatic void claim_set(int bank, int set);
        set_claimed[bank * 256 + set] = 1;
    endfunction

    function automatic int fresh_set(int bank);
        int set;
        do
            set = int'(rng.below(256));
        while (set_claimed.exists(bank * 256 + set));
        claim_set(bank, set);
        return set;
    endfunction

    function automatic bit quiet();
        for (int l = 0; l < NUM_LINKS; l++)
            if (!sources[l].idle() || !hosts[l].idle())
                return 0;
        return model.pending_total() == 0 && model.invals_live_total() == 0 &&
               model.host_outstanding_total() == 0;
    endfunction

    task automatic wait_quiet(input int limit, input string what);
        int waited;
        waited = 0;
        while (!quiet() && waited < limit) begin
            tick(1);
            waited++;
        end
        if (!quiet()) begin
            bench_fail($sformatf("%s: not idle after %0d cycles (%0d lookups outstanding, %0d invalidations, %0d requests unanswered)",
                                 what, limit, model.pending_total(), model.invals_live_total(),
                                 model.host_outstanding_total()));
            for (int l = 0; l < NUM_LINKS; l++)
                $display("  link %0d: source idle %0b, host queue %0d (held %0d), cpl credits %0d, np held %0d, p held %0d",
                         l, sources[l].idle(), hosts[l].queue.size(), hosts[l].held_count(),
                         hosts[l].cpl_credits, hosts[l].np_held, hosts[l].p_held);
            model.dump_pending(12);
        end
        tick(4);
    endtask

    task automatic wait_requests(input int link, input key_t key, input int count, input int limit);
        int waited;
        waited = 0;
        while (hosts[link].requests_for(key) < count && waited < limit) begin
            tick(1);
            waited++;
        end
        if (hosts[link].requests_for(key) < count)
            bench_fail($sformatf("no translation request for %s after %0d cycles", key_text(key), limit));
    endtask

    task automatic expect_requests(input int link, input page_key_t fields, input int count,
                                   input string what);
        key_t key;
        key = make_key(link, fields);
        if (hosts[link].requests_for(key) != count)
            bench_fail($sformatf("%s: %0d translation requests for %s, expected %0d", what,
                                 hosts[link].requests_for(key), key_text(key), count));
    endtask

    task automatic wait_invals(input int link, input int limit, input string what);
        int waited;
        waited = 0;
        while (model.invals_live(link) > 0 && waited < limit) begin
            tick(1);
            waited++;
        end
        if (model.invals_live(link) > 0)
            bench_fail($sformatf("%s: link %0d invalidation not completed in %0d cycles", what, link, limit));
    endtask

    task automatic invalidate(input int link, input page_key_t fields, input int range,
                              input bit all_pasids);
        int itag;
        send_invalidation(link, fields, range, all_pasids, itag);
    endtask

    task automatic send_invalidation(input int link, input page_key_t fields, input int range,
                                     input bit all_pasids, output int itag);
        while (model.invals_live(link) >= INVAL_DEPTH)
            tick(1);
        itag = hosts[link].invalidate(fields, 6'(range), all_pasids, cycle);
    endtask

    task automatic set_defaults();
        for (int l = 0; l < NUM_LINKS; l++) begin
            sources[l].mode          = SOURCE_QUEUE;
            sources[l].valid_percent = 100;
            sources[l].write_percent = 0;
            sources[l].exec_percent  = 0;
            hosts[l].np_limit        = 4;
            hosts[l].np_budget       = -1;
            hosts[l].p_limit         = 2;
            hosts[l].delay_min       = 6;
            hosts[l].delay_max       = 30;
            hosts[l].ready_percent   = 100;
            hosts[l].overtake        = 0;
            hosts[l].release_all(cycle);
        end
    endtask

    task automatic warm(input int link, input page_key_t fields);
        sources[link].push(fields, 1'b1, 1'b1, 6'(rng.below(64)));
    endtask

    function automatic real rate(longint count, longint cycles);
        return real'(count) / real'(cycles);
    endfunction

    task automatic open_window();
        for (int l = 0; l < NUM_LINKS; l++)
            window_xfers[l] = 0;
        window_requests = 0;
        window_open = 1;
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    task automatic assert_resets(input bit core, input bit mgmt);
        if (core && mgmt) begin
            @(posedge clk);
            #(0.3 * period_ns);
            rst_n      = 1'b0;
            mgmt_rst_n = 1'b0;
            fork
                begin
                    repeat (16) @(posedge clk);
                    #(0.3 * period_ns);
                    rst_n = 1'b1;
                end
                begin
                    repeat (4) @(posedge mgmt_clk);
                    #(0.3 * period_ns);
                    mgmt_rst_n = 1'b1;
                end
            join
        end else if (core) begin
            @(posedge clk);
            #(0.3 * period_ns);
            rst_n = 1'b0;
            repeat (16) @(posedge clk);
            #(0.3 * period_ns);
            rst_n = 1'b1;
        end else if (mgmt) begin
            @(posedge mgmt_clk);
            #(0.3 * period_ns);
            mgmt_rst_n = 1'b0;
            repeat (4) @(posedge mgmt_clk);
            #(0.3 * period_ns);
            mgmt_rst_n = 1'b1;
        end
    endtask

    // Lookups and credits after a core reset
    task automatic wait_ready(input string what);
        int waited;
        bit done;
        waited = 0;
        done   = 0;
        while (!done && waited < 4000) begin
            tick(1);
            waited++;
            done = (lkup_ready == 4'hF);
            for (int l = 0; l < NUM_LINKS; l++)
                if (hosts[l].cpl_credits != INBOUND_DEPTH)
                    done = 0;
        end
        if (!done)
            bench_fail($sformatf("%s: lkup_ready %h and atscpl credits %0d %0d %0d %0d after %0d cycles",
                                 what, lkup_ready, hosts[0].cpl_credits, hosts[1].cpl_credits,
                                 hosts[2].cpl_credits, hosts[3].cpl_credits, waited));
    endtask

    // ========================================================================
    // Registers
    // ========================================================================
    task automatic check_counters(input string what);
        logic [31:0] value;
        for (int l = 0; l < NUM_LINKS; l++) begin
            u_reg.read(REG_DROPPED + 16'(4 * l), value);
            if (value != 32'(model.expected_dropped[l] > 65535 ? 65535 : model.expected_dropped[l]))
                bench_fail($sformatf("%s: DROPPED of link %0d reads %0d, expected %0d", what, l,
                                     value, model.expected_dropped[l]));
        end
        u_reg.read(REG_CORRECTED, value);
        if (value != 32'(model.expected_corrected))
            bench_fail($sformatf("%s: CORRECTED reads %0d, expected %0d", what, value,
                                 model.expected_corrected));
        u_reg.read(REG_UNCORRECTABLE, value);
        if (value != 32'(model.expected_uncorrectable))
            bench_fail($sformatf("%s: UNCORRECTABLE reads %0d, expected %0d", what, value,
                                 model.expected_uncorrectable));
        u_reg.read(REG_PARITY, value);
        if (value != 32'(model.expected_parity))
            bench_fail($sformatf("%s: PARITY reads %0d, expected %0d", what, value,
                                 model.expected_parity));
    endtask

    task automatic clear_counters();
        for (int l = 0; l < NUM_LINKS; l++) begin
            u_reg.write(REG_DROPPED + 16'(4 * l), 32'h0);
            model.expected_dropped[l] = 0;
        end
        u_reg.write(REG_CORRECTED, 32'h0);
        u_reg.write(REG_UNCORRECTABLE, 32'h0);
        u_reg.write(REG_PARITY, 32'h0);
        model.expected_corrected     = 0;
        model.expected_uncorrectable = 0;
        model.expected_parity        = 0;
    endtask

    task automatic check_identity();
        logic [31:0] value;
        u_reg.expect_value(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
        u_reg.read(REG_CONFIG, value);
        if (value[3:0] != 4'd8 && value[3:0] != 4'd6)
            bench_fail($sformatf("CONFIG reads %08h: bank count %0d", value, value[3:0]));
        else
            num_banks = int'(value[3:0]);
        if (value[7:4] != 4'd4 || value[15:8] != 8'd16 || value[31:16] != 16'h0)
            bench_fail($sformatf("CONFIG reads %08h", value));
        model.num_banks = num_banks;
        u_reg.expect_value(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS");
    endtask

    task automatic inject(input int bank, input bit tag_parity, input int translation_bits);
        logic [31:0] value;
        value = {24'h0, 4'(bank), 1'b0, 2'(translation_bits), tag_parity};
        u_reg.write(REG_INJECT, value);
        u_reg.expect_value(REG_INJECT, 32'h0000_00F7, value, "INJECT");
        tick(60);
    endtask

    // ========================================================================
    // Pool probe: with xreq_ready low each link takes as many lookups as its
    // credits and queues hold, so the count must match the one after reset
    // ========================================================================
    task automatic probe_pools(output int counts [NUM_LINKS]);
        longint taken_before [NUM_LINKS];
        for (int l = 0; l < NUM_LINKS; l++)
            hosts[l].ready_percent = 0;
        tick(3);
        for (int l = 0; l < NUM_LINKS; l++) begin
            taken_before[l] = sources[l].accepted_count;
            for (int i = 0; i < 48; i++)
                sources[l].push(probe_key[l], 1'b0, 1'b0, 6'(i));
        end
        tick(160);
        for (int l = 0; l < NUM_LINKS; l++) begin
            counts[l] = int'(sources[l].accepted_count - taken_before[l]);
            hosts[l].ready_percent = 100;
        end
        wait_quiet(4000, "pool probe");
    endtask

    task automatic check_pools(input string what);
        int counts [NUM_LINKS];
        if (!probe_valid)
            return;
        for (int l = 0; l < NUM_LINKS; l++)
            warm(l, probe_key[l]);
        wait_quiet(2000, "probe warm-up");
        probe_pools(counts);
        for (int l = 0; l < NUM_LINKS; l++)
            if (counts[l] != probe_base[l])
                bench_fail($sformatf("%s: link %0d took %0d lookups with xreq_ready low, %0d after reset",
                                     what, l, counts[l], probe_base[l]));
    endtask

    // ========================================================================
    // Start and end of every run
    // ========================================================================
    task automatic prologue();
        int counts [NUM_LINKS];
        wait_ready("start");
        check_identity();
        model.expected_dropped = '{default: 0};
        check_counters("after reset");
        for (int l = 0; l < NUM_LINKS; l++) begin
            page_attr_t attr;
            attr         = '{kind: PAGE_MAPPED, size: 2'd0, r: 1'b1, w: 1'b1, x: 1'b1, default: 1'b0};
            probe_key[l] = aim(l, (2 * l + 1) % num_banks, -1);
            model.set_page(l, probe_key[l], attr);
            warm(l, probe_key[l]);
        end
        wait_quiet(2000, "probe warm-up");
        probe_pools(counts);
        probe_base  = counts;
        probe_valid = 1;
        $display("note: pool probe after reset takes %0d %0d %0d %0d lookups",
                 counts[0], counts[1], counts[2], counts[3]);

        // A stalled link holds its 16 responses and fills its ingress queue
        for (int l = 0; l < NUM_LINKS; l++) begin
            if (counts[l] != LINK_CREDITS + INGRESS_DEPTH)
                bench_fail($sformatf("link %0d took %0d lookups with xreq_ready low after reset, expected %0d",
                                     l, counts[l], LINK_CREDITS + INGRESS_DEPTH));
            claim_set(key_bank(make_key(l, probe_key[l]), num_banks), key_set(make_key(l, probe_key[l])));
        end
    endtask

    task automatic epilogue();
        set_defaults();
        wait_quiet(40000, "final drain");
        tick(64);
        if (lkup_ready != 4'hF)
            bench_fail($sformatf("lkup_ready %h when idle", lkup_ready));
        for (int l = 0; l < NUM_LINKS; l++)
            if (hosts[l].cpl_credits != INBOUND_DEPTH)
                bench_fail($sformatf("link %0d holds %0d atscpl credits when idle, expected %0d",
                                     l, hosts[l].cpl_credits, INBOUND_DEPTH));
        check_pools("end of run");
        check_counters("end of run");
        u_reg.expect_value(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS");
        $display("note: %0d %0d %0d %0d lookups answered, %0d %0d %0d %0d translation requests, %0d lost to %0d core resets",
                 model.answered[0], model.answered[1], model.answered[2], model.answered[3],
                 model.requests[0], model.requests[1], model.requests[2], model.requests[3],
                 model.lost_to_reset, core_resets);
        $display("note: statuses %0d translated, %0d denied, %0d failed, %0d untranslated",
                 model.status_count[0], model.status_count[1], model.status_count[2],
                 model.status_count[3]);
    endtask

    // ========================================================================
    // Hit latency under load, seen at the ports
    // ========================================================================
    typedef struct {
        int     link;
        int     bank;
        int     set;
        longint accepted;
        longint loaded;
        longint sent;
        bit     in_window;
    } hit_record_t;

    // East input register to west output register, with the stations and
    // the registered return grant
    localparam int IDLE_LATENCY = 11;
    localparam int LATENCY_BINS = 64;

    bit          load_watch    = 0;
    bit          load_window   = 0;
    bit          load_keep     = 1;
    int          latency_bound = 11;
    hit_record_t load_open     [NUM_LINKS][logic [15:0]];
    hit_record_t load_hits     [$];
    bit          load_held     [NUM_LINKS];
    longint      load_edge     [NUM_LINKS];
    longint      load_histogram [LATENCY_BINS];
    longint      load_batches  [10];
    longint      batch_start   = 0;
    longint      batch_cycles  = 1000;

    // A word that xreq_valid shows without a stall in the cycle before was
    // loaded into the output register at the previous edge
    always @(posedge clk) begin
        if (!rst_n || !load_watch) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                load_open[l].delete();
                load_held[l] = 0;
            end
        end else begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                if (lkup_valid[l] && lkup_ready[l]) begin
                    lookup_t     lookup;
                    hit_record_t record;
                    key_t        key;
                    lookup           = lookup_t'(lkup_data[l*90 +: 90]);
                    key              = lookup_key(l, lookup);
                    record.link      = l;
                    record.bank      = key_bank(key, num_banks);
                    record.set       = int'(key_set(key));
                    record.accepted  = cycle;
                    record.loaded    = -1;
                    record.sent      = -1;
                    record.in_window = load_window;
                    load_open[l][lookup.tag] = record;
                end
                if (xreq_valid[l] && !load_held[l])
                    load_edge[l] = cycle - 1;
                if (xreq_valid[l] && xreq_ready[l]) begin
                    xreq_t word;
                    word = xreq_t'(xreq_data[l*80 +: 80]);
                    if (load_open[l].exists(word.tag)) begin
                        hit_record_t record;
                        record = load_open[l][word.tag];
                        load_open[l].delete(word.tag);
                        record.loaded = load_edge[l];
                        record.sent   = cycle;
                        if (word.status == STATUS_OK) begin
                            if (record.in_window)
                                load_histogram[int'(record.loaded - record.accepted) < LATENCY_BINS ?
                                               int'(record.loaded - record.accepted) : LATENCY_BINS - 1]++;
                            if (load_window && cycle >= batch_start &&
                                cycle < batch_start + 10 * batch_cycles)
                                load_batches[int'((cycle - batch_start) / batch_cycles)]++;
                            if (load_keep)
                                load_hits.push_back(record);
                        end
                    end
                end
                load_held[l] = xreq_valid[l] && !xreq_ready[l];
            end
        end
    end

    task automatic load_clear();
        load_hits.delete();
        load_histogram = '{default: 0};
        load_batches   = '{default: 0};
    endtask

    // A hit met no contention when every other lookup of its link or its bank
    // that was in flight between its acceptance and the idle latency later
    // kept the idle latency, none of its bank was accepted in the same
    // cycle, and none of its set within two cycles. Lookups that keep the
    // idle schedule use each shared stage in different cycles. A late one may
    // have held this hit up, two lookups of one bank in one cycle meet at the
    // issue stage, and two of one set meet at the set interlock.
    function automatic bit uncontended(int index, longint reach);
        hit_record_t hit;
        int          first;
        int          last;
        hit   = load_hits[index];
        first = index;
        last  = index;
        while (first > 0 && load_hits[first - 1].sent > hit.accepted)
            first--;
        while (last < load_hits.size() - 1 && load_hits[last + 1].sent <= hit.accepted + IDLE_LATENCY + reach)
            last++;
        for (int i = first; i <= last; i++) begin
            hit_record_t other;
            other = load_hits[i];
            if (i == index || (other.link != hit.link && other.bank != hit.bank))
                continue;
            if (other.accepted > hit.accepted + IDLE_LATENCY || other.loaded < hit.accepted)
                continue;
            if (other.loaded - other.accepted != IDLE_LATENCY)
                return 0;
            if (other.bank == hit.bank && other.accepted == hit.accepted)
                return 0;
            if (other.bank == hit.bank && other.set == hit.set &&
                other.accepted >= hit.accepted - 2 && other.accepted <= hit.accepted + 2)
                return 0;
        end
        return 1;
    endfunction

    task automatic load_report(input real hits);
        longint reach;
        longint total;
        int     worst;
        int     free_count;
        int     free_worst;
        int     free_histogram [LATENCY_BINS];
        real    mean;
        real    spread;

        // Distribution in the sustained window
        total = 0;
        worst = 0;
        foreach (load_histogram[i]) begin
            total += load_histogram[i];
            if (load_histogram[i] > 0)
                worst = i;
        end
        $display("note: hit latency in the sustained window, east input register to west output register");
        $display("note:   cycles        hits   share");
        foreach (load_histogram[i])
            if (load_histogram[i] > 0)
                $display("note:   %6d  %10d  %5.1f%%", i, load_histogram[i],
                         100.0 * real'(load_histogram[i]) / real'(total));
        $display("FIGURE hit_latency_load_max_cycles %0d", worst);

        // Spread of the rate over ten batches of the window
        mean = 0.0;
        foreach (load_batches[i])
            mean += real'(load_batches[i]) / real'(batch_cycles) / 10.0;
        spread = 0.0;
        foreach (load_batches[i])
            spread += (real'(load_batches[i]) / real'(batch_cycles) - mean) ** 2 / 9.0;
        $display("note: hits per cycle %0.4f, batches of %0d cycles give a standard error of %0.4f",
                 hits, batch_cycles, $sqrt(spread / 10.0));
        if (!load_keep)
            return;

        // Hits without contention, over the whole run
        reach = 0;
        foreach (load_hits[i])
            if (load_hits[i].sent - load_hits[i].accepted > reach)
                reach = load_hits[i].sent - load_hits[i].accepted;
        free_count     = 0;
        free_worst     = 0;
        free_histogram = '{default: 0};
        foreach (load_hits[i]) begin
            int latency;
            if (!uncontended(i, reach))
                continue;
            latency = int'(load_hits[i].loaded - load_hits[i].accepted);
            free_count++;
            free_histogram[latency < LATENCY_BINS ? latency : LATENCY_BINS - 1]++;
            if (latency > free_worst)
                free_worst = latency;
            if (latency > latency_bound)
                bench_fail($sformatf("hit of link %0d to bank %0d set %02h accepted at %0d met no contention and took %0d cycles, the bound is %0d",
                                     load_hits[i].link, load_hits[i].bank, load_hits[i].set,
                                     load_hits[i].accepted, latency, latency_bound));
        end
        $display("note: %0d of %0d hits of the run met no contention, at most %0d cycles",
                 free_count, load_hits.size(), free_worst);
        foreach (free_histogram[i])
            if (free_histogram[i] > 0)
                $display("note:   %6d cycles  %10d hits without contention", i, free_histogram[i]);
        if (free_count < 8 * NUM_LINKS * num_banks)
            bench_fail($sformatf("only %0d hits met no contention, expected at least the %0d spaced lookups",
                                 free_count, 8 * NUM_LINKS * num_banks));
        $display("FIGURE hit_latency_cycles %0d", free_worst);
    endtask

    // ========================================================================
    // Sustained workload, hit latency and page runs
    // ========================================================================
    task automatic test_workload();
        page_key_t warm_set [NUM_LINKS][$];
        page_key_t bank_key [NUM_LINKS][MAX_BANKS];
        bit        bank_seen [NUM_LINKS][MAX_BANKS];
        bit        page_used [key_t];
        int        set_keys [int];
        longint    total;
        longint    start_ns;
        real       hits;
        real       page_hits;
        int        page_window = 10000;

        // 10,000 cycles is the window of the Interface Specification, section
        // 9.2. The count resolves 0.0001 hits a cycle, but the page draws of
        // one seed move the figure by about 0.011 (the standard error printed
        // with it), so only a window near 5,000,000 cycles settles the third
        // digit. Such a window (+window=N) is run by hand, keeps no records
        // and skips the latency checks.
        int        window = 10000;
        void'($value$plusargs("window=%d", window));
        load_keep    = (window <= 20000);
        batch_cycles = window / 10;

        for (int l = 0; l < NUM_LINKS; l++)
            set_keys[key_bank(make_key(l, probe_key[l]), num_banks) * 256 +
                     int'(key_set(make_key(l, probe_key[l])))] = 1;

        // Warm set: 256 read keys of each link, function 0 and PASID 1, on
        // random distinct pages. A page whose set already holds four warm keys
        // is drawn again, so that no warm key is evicted. Without that cap
        // (warm_capped clear) the pages are drawn freely, and the misses of
        // overfull sets are reported instead of failing the run.
        for (int l = 0; l < NUM_LINKS; l++) begin
            for (int i = 0; i < 256; i++) begin
                page_key_t fields;
                key_t      key;
                int        index;
                fields = '{func: 8'h00, pasid_valid: 1'b1, pasid: 20'h1, priv: 1'b0, page: 36'h0};
                do begin
                    fields.page = rng.next64() & 64'hF_FFFF_FFFF;
                    key         = make_key(l, fields);
                    index       = key_bank(key, num_banks) * 256 + int'(key_set(key));
                end while (page_used.exists(key) ||
                           (warm_capped && set_keys.exists(index) && set_keys[index] == WAYS));
                page_used[key]  = 1;
                set_keys[index] = set_keys.exists(index) ? set_keys[index] + 1 : 1;
                warm_set[l].push_back(fields);
            end
        end

        // Latency keys: the first of each bank in a set that holds them all
        for (int l = 0; l < NUM_LINKS; l++) begin
            foreach (warm_set[l][i]) begin
                key_t key;
                int   bank;
                key  = make_key(l, warm_set[l][i]);
                bank = key_bank(key, num_banks);
                if (!bank_seen[l][bank] && set_keys[bank * 256 + int'(key_set(key))] <= WAYS) begin
                    bank_seen[l][bank] = 1;
                    bank_key[l][bank]  = warm_set[l][i];
                end
            end
            for (int b = 0; b < num_banks; b++)
                if (!bank_seen[l][b])
                    bench_fail($sformatf("warm set of link %0d has no key in bank %0d", l, b));
        end

        // Host: answers after 100 cycles, 16 credits of each kind
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].delay_min = 100;
            hosts[l].delay_max = 100;
            hosts[l].np_limit  = 16;
            hosts[l].p_limit   = 16;
            foreach (warm_set[l][i])
                warm(l, warm_set[l][i]);
        end
        wait_quiet(20000, "warm-up");
        void'($value$plusargs("latency_bound=%d", latency_bound));
        load_clear();
        load_watch = 1;

        // Uncontended hits: the links work on different banks at a time,
        // and each sends eight lookups to its bank ten cycles apart
        measure_latency = 1;
        for (int step = 0; step < num_banks; step++) begin
            for (int i = 0; i < 8; i++) begin
                for (int l = 0; l < NUM_LINKS; l++)
                    sources[l].push(bank_key[l][(step + l) % num_banks], 1'b0, 1'b0, 6'(i));
                tick(10);
            end
            wait_quiet(200, "latency lookups");
        end
        measure_latency = 0;
        if (latency_count != 8 * NUM_LINKS * num_banks)
            bench_fail($sformatf("latency measured on %0d lookups, expected %0d", latency_count,
                                 8 * NUM_LINKS * num_banks));

        // An idle design answers a stored key in exactly its idle latency
        if (latency_min != IDLE_LATENCY || latency_max != IDLE_LATENCY)
            bench_fail($sformatf("uncontended hit latency from %0d to %0d cycles, expected %0d",
                                 latency_min, latency_max, IDLE_LATENCY));

        // Four links offering a read every cycle, pages drawn independently
        for (int l = 0; l < NUM_LINKS; l++) begin
            sources[l].warm          = warm_set[l];
            sources[l].write_percent = 0;
            sources[l].exec_percent  = 0;
            sources[l].mode          = SOURCE_WARM;
        end
        tick(100);
        start_ns    = longint'($realtime);
        batch_start = cycle;
        open_window();
        load_window = 1;
        tick(window);
        window_open = 0;
        load_window = 0;
        $display("FIGURE workload_start_ns %0d", start_ns);
        $display("FIGURE workload_end_ns %0d", longint'($realtime));
        for (int l = 0; l < NUM_LINKS; l++)
            sources[l].mode = SOURCE_QUEUE;
        total = 0;
        for (int l = 0; l < NUM_LINKS; l++)
            total += window_xfers[l];
        hits = rate(total, window);
        workload_hits = hits;
        $display("note: per link %0.3f %0.3f %0.3f %0.3f hits per cycle",
                 rate(window_xfers[0], window), rate(window_xfers[1], window),
                 rate(window_xfers[2], window), rate(window_xfers[3], window));
        $display("FIGURE hits_per_cycle %0.3f", hits);
        if (!warm_capped)
            $display("note: %0d translation requests during the sustained window", window_requests);
        else if (window_requests != 0)
            bench_fail($sformatf("%0d translation requests during the sustained window on a warm set",
                                 window_requests));
        wait_quiet(4000, "sustained workload drain");

        // 64-lookup page runs
        for (int l = 0; l < NUM_LINKS; l++)
            sources[l].mode = SOURCE_RUNS;
        tick(100);
        open_window();
        tick(page_window);
        window_open = 0;
        for (int l = 0; l < NUM_LINKS; l++)
            sources[l].mode = SOURCE_QUEUE;
        total = 0;
        for (int l = 0; l < NUM_LINKS; l++)
            total += window_xfers[l];
        page_hits = rate(total, page_window);
        $display("FIGURE hits_per_cycle_page_runs %0.3f", page_hits);
        if (!warm_capped)
            $display("note: %0d translation requests during the page-run window", window_requests);
        else if (window_requests != 0)
            bench_fail($sformatf("%0d translation requests during the page-run window on a warm set",
                                 window_requests));
        wait_quiet(4000, "page-run drain");
        load_watch = 0;
        load_report(hits);
    endtask

    // ========================================================================
    // Victim rotation: four misses in turn into a full set of an idle bank
    // take four different ways, so every newcomer still hits afterwards
    // ========================================================================
    task automatic victim_rotation();
        page_key_t resident [MAX_BANKS][4];
        page_key_t incoming [MAX_BANKS][4];
        for (int b = 0; b < num_banks; b++) begin
            int set;
            set = fresh_set(b);
            for (int i = 0; i < 4; i++) begin
                resident[b][i] = aim(b % NUM_LINKS, b, set);
                incoming[b][i] = aim(b % NUM_LINKS, b, set);
                warm(b % NUM_LINKS, resident[b][i]);
            end
        end
        wait_quiet(4000, "victim rotation warm-up");
        for (int i = 0; i < 4; i++) begin
            for (int b = 0; b < num_banks; b++)
                sources[b % NUM_LINKS].push(incoming[b][i], 1'b0, 1'b0, 6'(i));
            wait_quiet(2000, "victim rotation miss");
        end
        for (int i = 0; i < 4; i++)
            for (int b = 0; b < num_banks; b++)
                sources[b % NUM_LINKS].push(incoming[b][i], 1'b0, 1'b0, 6'(i + 4));
        wait_quiet(2000, "victim rotation hits");
        for (int b = 0; b < num_banks; b++)
            for (int i = 0; i < 4; i++)
                expect_requests(b % NUM_LINKS, incoming[b][i], 1, "round-robin victims of one set");

        // One miss into another full set evicts exactly one entry. Once the
        // evicted entry has been asked for again, which evicts the next way
        // in turn, a second miss evicts one more. Each miss is held, so the
        // link owns a way in the set and the four entries looked up again
        // wait instead of evicting others.
        for (int b = 0; b < num_banks; b++) begin
            int set;
            set = fresh_set(b);
            for (int i = 0; i < 4; i++) begin
                resident[b][i] = aim(b % NUM_LINKS, b, set);
                warm(b % NUM_LINKS, resident[b][i]);
            end
            incoming[b][0] = aim(b % NUM_LINKS, b, set);
            incoming[b][1] = aim(b % NUM_LINKS, b, set);
        end
        wait_quiet(4000, "single eviction warm-up");
        for (int step = 0; step < 2; step++) begin
            for (int l = 0; l < NUM_LINKS; l++)
                hosts[l].hold_all = 1;
            for (int b = 0; b < num_banks; b++)
                sources[b % NUM_LINKS].push(incoming[b][step], 1'b0, 1'b0, 6'(step));
            for (int b = 0; b < num_banks; b++)
                wait_requests(b % NUM_LINKS, make_key(b % NUM_LINKS, incoming[b][step]), 1, 400);
            for (int b = 0; b < num_banks; b++)
                for (int i = 0; i < 4; i++)
                    sources[b % NUM_LINKS].push(resident[b][i], 1'b0, 1'b0, 6'(i));
            tick(80);
            for (int b = 0; b < num_banks; b++) begin
                int waiting;
                waiting = 0;
                for (int i = 0; i < 4; i++)
                    waiting += model.outstanding_of(make_key(b % NUM_LINKS, resident[b][i]));
                if (waiting != step + 1)
                    bench_fail($sformatf("bank %0d: %0d of 4 entries missed after miss %0d into their full set, expected %0d",
                                         b, waiting, step + 1, step + 1));
            end
            for (int l = 0; l < NUM_LINKS; l++)
                hosts[l].release_all(cycle);
            wait_quiet(2000, "single eviction refill");
        end
    endtask

    // ========================================================================
    // Owners in every way: each link fills eight sets of every bank with
    // zero to three entries, then misses once in each with a second lookup
    // parked on the pending way, and the host answers with an error. The
    // issue order rotates, so the link's first eight waiting slots own each
    // way in turn.
    // ========================================================================
    task automatic owner_ways();
        page_key_t  resident [NUM_LINKS][MAX_BANKS][$];
        int         sets [NUM_LINKS][MAX_BANKS][8];
        page_attr_t attr;
        longint     failed_before;
        attr      = '0;
        attr.kind = PAGE_ERROR;
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].np_limit  = 16;
            hosts[l].delay_min = 4;
            hosts[l].delay_max = 12;
            for (int b = 0; b < num_banks; b++) begin
                for (int i = 0; i < 8; i++) begin
                    sets[l][b][i] = fresh_set(b);
                    for (int k = 0; k < i % 4; k++) begin
                        page_key_t fields;
                        fields = aim(l, b, sets[l][b][i]);
                        resident[l][b].push_back(fields);
                        warm(l, fields);
                    end
                end
            end
        end
        wait_quiet(6000, "owner ways warm-up");
        for (int round = 0; round < 4; round++) begin
            page_key_t failing [NUM_LINKS][MAX_BANKS][8];
            failed_before = model.status_count[STATUS_FAILED];
            for (int l = 0; l < NUM_LINKS; l++) begin
                hosts[l].hold_all = 1;
                for (int b = 0; b < num_banks; b++) begin
                    for (int j = 0; j < 8; j++) begin
                        failing[l][b][j] = aim(l, b, sets[l][b][(j + round) % 8]);
                        model.set_page(l, failing[l][b][j], attr);
                    end
                end
                for (int pass = 0; pass < 2; pass++)
                    for (int j = 0; j < 8; j++)
                        for (int b = 0; b < num_banks; b++)
                            sources[l].push(failing[l][b][j], 1'b0, 1'b0, 6'(pass));
            end
            for (int l = 0; l < NUM_LINKS; l++)
                for (int b = 0; b < num_banks; b++)
                    for (int j = 0; j < 8; j++)
                        wait_requests(l, make_key(l, failing[l][b][j]), 1, 1000);
            tick(60);
            for (int l = 0; l < NUM_LINKS; l++)
                hosts[l].release_all(cycle);
            wait_quiet(4000, "owner ways, error completions");
            for (int l = 0; l < NUM_LINKS; l++)
                for (int b = 0; b < num_banks; b++)
                    for (int j = 0; j < 8; j++)
                        expect_requests(l, failing[l][b][j], 1, "two lookups of a key answered with an error");
            if (model.status_count[STATUS_FAILED] - failed_before != 2 * 8 * NUM_LINKS * num_banks)
                bench_fail($sformatf("owner ways: %0d lookups failed, expected %0d",
                                     model.status_count[STATUS_FAILED] - failed_before,
                                     2 * 8 * NUM_LINKS * num_banks));
        end

        // No stored entry was evicted or damaged
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                foreach (resident[l][b][i])
                    sources[l].push(resident[l][b][i], 1'b0, 1'b0, 6'(i));
        wait_quiet(4000, "owner ways, stored entries");
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                foreach (resident[l][b][i])
                    expect_requests(l, resident[l][b][i], 1, "entry beside error completions");
        set_defaults();
    endtask

    // ========================================================================
    // Fills of two links to one tag word of a set, one bank at a time, so
    // that the second fill reaches the bank right behind the first
    // ========================================================================
    task automatic fill_pairs();
        for (int word = 0; word < 2; word++) begin
            for (int b = 0; b < num_banks; b++) begin
                int        set;
                int        first_link;
                int        second_link;
                page_key_t first;
                page_key_t second;
                first_link  = b % NUM_LINKS;
                second_link = (b + 1 + word) % NUM_LINKS;
                set         = fresh_set(b);
                for (int i = 0; i < 2 * word; i++)
                    warm(first_link, aim(first_link, b, set));
                wait_quiet(1000, "fill pair warm-up");
                first  = aim(first_link, b, set);
                second = aim(second_link, b, set);
                hosts[first_link].hold_key[make_key(first_link, first)]    = 1;
                hosts[second_link].hold_key[make_key(second_link, second)] = 1;
                sources[first_link].push(first, 1'b0, 1'b0, 6'd0);
                sources[second_link].push(second, 1'b0, 1'b0, 6'd1);
                wait_requests(first_link, make_key(first_link, first), 1, 400);
                wait_requests(second_link, make_key(second_link, second), 1, 400);
                tick(4);
                hosts[first_link].release_key(make_key(first_link, first), cycle);
                hosts[second_link].release_key(make_key(second_link, second), cycle);
                wait_quiet(1000, "fill pair");
                sources[first_link].push(first, 1'b0, 1'b0, 6'd2);
                sources[second_link].push(second, 1'b0, 1'b0, 6'd3);
                wait_quiet(1000, "fill pair hits");
                expect_requests(first_link, first, 1, "first of two fills to one tag word");
                expect_requests(second_link, second, 1, "second of two fills to one tag word");
            end
        end
    endtask

    // ========================================================================
    // Misses, fills and replays that meet on one key, set or bank
    // ========================================================================
    task automatic test_collide();
        page_key_t fields;
        page_key_t upgrade_key;
        page_key_t user_key;
        page_key_t readonly_key;
        page_key_t noexec_key;
        page_key_t same_set [NUM_LINKS][6];
        page_key_t pair [NUM_LINKS][$];
        page_attr_t attr;
        int        set;
        int        bank;

        victim_rotation();
        owner_ways();
        fill_pairs();

        // Same key on every link, six lookups each in consecutive cycles
        fields = aim(0, -1, -1);
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].delay_min = 40;
            hosts[l].delay_max = 60;
            for (int i = 0; i < 6; i++)
                sources[l].push(fields, 1'b0, 1'b0, 6'(i));
        end
        wait_quiet(3000, "same-key burst");
        for (int l = 0; l < NUM_LINKS; l++)
            expect_requests(l, fields, 1, "same-key burst");
        set_defaults();

        // Rights upgrade on a pending way, and a privileged lookup of the same page
        upgrade_key      = aim(0, 2 % num_banks, -1);
        upgrade_key.priv = 1'b0;
        user_key         = upgrade_key;
        user_key.priv    = 1'b1;
        hosts[0].hold_key[make_key(0, upgrade_key)] = 1;
        sources[0].push(upgrade_key, 1'b0, 1'b0, 6'd1);
        wait_requests(0, make_key(0, upgrade_key), 1, 200);
        sources[0].push(upgrade_key, 1'b1, 1'b0, 6'd2);
        sources[0].push(upgrade_key, 1'b0, 1'b1, 6'd3);
        sources[0].push(user_key, 1'b0, 1'b0, 6'd4);
        tick(40);
        hosts[0].release_key(make_key(0, upgrade_key), cycle);
        wait_quiet(3000, "rights upgrade");
        expect_requests(0, upgrade_key, 2, "rights upgrade");
        expect_requests(0, user_key, 1, "privileged lookup");
        if (hosts[0].requests_for(make_key(0, upgrade_key)) == 2) begin
            ats_request_t first;
            ats_request_t second;
            first  = hosts[0].requests_of[make_key(0, upgrade_key)][0];
            second = hosts[0].requests_of[make_key(0, upgrade_key)][1];
            if (!first.no_write || first.exec)
                bench_fail("rights upgrade: the first request asked for write or execute");
            if (second.no_write || !second.exec)
                bench_fail("rights upgrade: the upgrade request did not ask for write and execute");
        end
        for (int i = 0; i < 4; i++)
            sources[0].push(upgrade_key, i[0], i[1], 6'(i));
        wait_quiet(1000, "after upgrade");
        expect_requests(0, upgrade_key, 2, "hits after the upgrade");

        // Read-only page: write denied, read allowed, execute denied after an upgrade
        readonly_key = aim(1, 4 % num_banks, -1);
        attr      = '0;
        attr.kind = PAGE_MAPPED;
        attr.r    = 1'b1;
        model.set_page(1, readonly_key, attr);
        sources[1].push(readonly_key, 1'b1, 1'b0, 6'd0);
        wait_quiet(1000, "read-only write");
        sources[1].push(readonly_key, 1'b0, 1'b0, 6'd1);
        wait_quiet(1000, "read-only read");
        sources[1].push(readonly_key, 1'b0, 1'b1, 6'd2);
        wait_quiet(1000, "read-only execute");
        expect_requests(1, readonly_key, 2, "read-only page");

        // Page without execute: an executing miss is denied, not asked again
        noexec_key = aim(2, 4 % num_banks, -1);
        attr      = '0;
        attr.kind = PAGE_MAPPED;
        attr.r    = 1'b1;
        attr.w    = 1'b1;
        model.set_page(2, noexec_key, attr);
        sources[2].push(noexec_key, 1'b0, 1'b1, 6'd0);
        wait_quiet(1000, "no-execute page, executing lookup");
        expect_requests(2, noexec_key, 1, "no-execute page, executing lookup");
        for (int i = 0; i < 3; i++)
            sources[2].push(noexec_key, 1'b0, 1'b1, 6'(i + 1));
        wait_quiet(1000, "no-execute page, executing hits");
        expect_requests(2, noexec_key, 1, "no-execute page, executing hits");
        sources[2].push(noexec_key, 1'b1, 1'b1, 6'd4);
        wait_quiet(1000, "no-execute page, writing and executing");
        expect_requests(2, noexec_key, 2, "no-execute page, writing and executing");

        // Six keys of every link in one set: all ways pending, evictions, replays
        bank = 5 % num_banks;
        set  = int'(rng.below(256));
        for (int l = 0; l < NUM_LINKS; l++)
            for (int i = 0; i < 6; i++)
                same_set[l][i] = aim(l, bank, set);
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].delay_min = 20;
            hosts[l].delay_max = 80;
        end
        for (int round = 0; round < 3; round++) begin
            for (int i = 0; i < 6; i++)
                for (int l = 0; l < NUM_LINKS; l++)
                    sources[l].push(same_set[l][(i + round * 2) % 6], rng.chance(40), rng.chance(30),
                                    6'(rng.below(64)));
            if (round == 2)
                for (int i = 0; i < 6; i++)
                    for (int l = 0; l < NUM_LINKS; l++)
                        sources[l].push(same_set[l][i], 1'b1, 1'b1, 6'(i));
            wait_quiet(8000, "one set, every link");
        end
        set_defaults();

        // Lookups of a pending key in every cycle while its fill arrives
        fields = aim(1, 3 % num_banks, -1);
        hosts[1].delay_min = 30;
        hosts[1].delay_max = 30;
        for (int i = 0; i < 40; i++)
            sources[1].push(fields, rng.chance(30), rng.chance(20), 6'(i));
        wait_quiet(3000, "pending key around its fill");
        set_defaults();

        // Return collisions: all links hitting two banks, then one link all banks
        for (int l = 0; l < NUM_LINKS; l++) begin
            for (int i = 0; i < 4; i++) begin
                pair[l].push_back(aim(l, (i < 2 ? 2 : 5) % num_banks, -1));
                warm(l, pair[l][i]);
            end
        end
        wait_quiet(2000, "two-bank warm-up");
        for (int l = 0; l < NUM_LINKS; l++) begin
            sources[l].warm          = pair[l];
            sources[l].write_percent = 50;
            sources[l].mode          = SOURCE_WARM;
        end

        // Fills into the same two banks shift hits by a cycle against each other
        for (int i = 0; i < 8; i++) begin
            sources[2].push(aim(2, 2 % num_banks, -1), 1'b0, 1'b0, 6'(i));
            sources[3].push(aim(3, 5 % num_banks, -1), 1'b1, 1'b0, 6'(i));
        end
        tick(400);
        set_defaults();
        wait_quiet(3000, "two-bank hits");
        sources[0].warm.delete();
        for (int b = 0; b < num_banks; b++) begin
            sources[0].warm.push_back(aim(0, b, -1));
            warm(0, sources[0].warm[b]);
        end
        wait_quiet(2000, "all-bank warm-up");
        hosts[0].ready_percent = 50;
        sources[0].mode = SOURCE_WARM;
        tick(400);
        set_defaults();
        wait_quiet(3000, "all-bank hits");

        // Many fills on one link
        hosts[0].np_limit  = 8;
        hosts[0].delay_min = 4;
        hosts[0].delay_max = 12;
        for (int i = 0; i < 160; i++)
            sources[0].push(aim(0, -1, -1), rng.chance(30), rng.chance(30), 6'(i));
        for (int i = 0; i < 48; i++)
            sources[0].push(aim(0, 6 % num_banks, -1), 1'b0, 1'b0, 6'(i));
        wait_quiet(12000, "many fills on one link");
        set_defaults();

        return_columns();
    endtask

    // ========================================================================
    // Withheld credits
    // ========================================================================
    task automatic test_credits();
        page_key_t hits [NUM_LINKS][$];
        page_key_t fields;
        int        waited;
        int        stalled;
        int        bank_a;
        int        bank_b;

        bank_a = 3 % num_banks;
        bank_b = 6 % num_banks;

        // Hits of links 1 to 3 in the banks that link 0 will fill up
        for (int l = 1; l < NUM_LINKS; l++) begin
            for (int i = 0; i < 4; i++) begin
                hits[l].push_back(aim(l, (i < 2) ? bank_a : bank_b, -1));
                warm(l, hits[l][i]);
            end
        end
        wait_quiet(2000, "credit test warm-up");

        // Link 0 gets no more translation request credits
        hosts[0].np_limit = 0;
        for (int i = 0; i < 20; i++)
            sources[0].push(aim(0, bank_a, -1), 1'b0, 1'b0, 6'(i));
        for (int i = 0; i < 6; i++)
            sources[0].push(aim(0, bank_b, -1), 1'b1, 1'b0, 6'(i));
        tick(100);
        for (int l = 1; l < NUM_LINKS; l++) begin
            for (int i = 0; i < 8; i++) begin
                sources[l].push(aim(l, bank_a, -1), rng.chance(50), 1'b0, 6'(i));
                sources[l].push(hits[l][i % 4], 1'b0, 1'b0, 6'(i));
                sources[l].push(aim(l, bank_b, -1), 1'b0, rng.chance(50), 6'(i));
                sources[l].push(hits[l][(i + 1) % 4], 1'b1, 1'b0, 6'(i));
            end
        end
        waited = 0;
        while ((model.pending_count(1) + model.pending_count(2) + model.pending_count(3) > 0 ||
                !sources[1].idle() || !sources[2].idle() || !sources[3].idle()) && waited < 6000) begin
            tick(1);
            waited++;
        end
        if (model.pending_count(1) + model.pending_count(2) + model.pending_count(3) > 0)
            bench_fail($sformatf("links 1 to 3 blocked while link 0 has no request credits (%0d waiting)",
                                 model.pending_count(1) + model.pending_count(2) + model.pending_count(3)));
        stalled = model.pending_count(0) + sources[0].queue.size();
        if (stalled < 20)
            bench_fail($sformatf("only %0d link 0 lookups waiting with no request credits", stalled));
        if (hosts[0].np_held != 0)
            bench_fail($sformatf("link 0 still holds %0d request credits", hosts[0].np_held));
        hosts[0].np_limit = 4;
        wait_quiet(8000, "request credits returned");

        // An invalidation completes while translation request credits are withheld
        hosts[1].np_limit = 0;
        for (int i = 0; i < 10; i++)
            sources[1].push(aim(1, i % num_banks, -1), 1'b0, 1'b0, 6'(i));
        waited = 0;
        while (hosts[1].np_held != 0 && waited < 2000) begin
            tick(1);
            waited++;
        end
        tick(50);
        fields = aim(1, -1, -1);
        invalidate(1, fields, 0, 1'b0);
        wait_invals(1, 4000, "invalidation with np credits withheld");
        if (model.pending_count(1) == 0)
            bench_fail("no link 1 lookup was waiting on a request credit during the invalidation");
        hosts[1].np_limit = 4;
        wait_quiet(6000, "np credits returned");

        // A deep request credit count: every miss is asked for at once
        begin
            bit     used [int];
            longint requests_before;
            hosts[3].np_limit = 60;
            hosts[3].hold_all = 1;
            tick(80);
            requests_before = model.requests[3];
            for (int i = 0; i < 48; i++) begin
                int index;
                do begin
                    fields = aim(3, -1, -1);
                    index  = key_bank(make_key(3, fields), num_banks) * 256 + int'(key_set(make_key(3, fields)));
                end while (used.exists(index));
                used[index] = 1;
                sources[3].push(fields, 1'b0, 1'b0, 6'(i));
            end
            waited = 0;
            while (model.requests[3] - requests_before < 48 && waited < 2000) begin
                tick(1);
                waited++;
            end
            if (model.requests[3] - requests_before != 48)
                bench_fail($sformatf("link 3 sent %0d of 48 translation requests holding 60 credits",
                                     model.requests[3] - requests_before));
            hosts[3].release_all(cycle);
            wait_quiet(6000, "deep credit count");
            set_defaults();
        end

        // Both kinds withheld on link 2, then granted one at a time
        hosts[2].np_limit = 1;
        hosts[2].p_limit  = 1;
        for (int i = 0; i < 12; i++)
            sources[2].push(aim(2, -1, -1), 1'b0, 1'b0, 6'(i));
        for (int i = 0; i < 3; i++)
            invalidate(2, aim(2, -1, -1), 0, 1'b0);
        wait_quiet(12000, "single credits");
        set_defaults();
    endtask

    // ========================================================================
    // Walk share: each link streams hits into its own bank during a walk
    // ========================================================================
    task automatic walk_under_load();
        int  walk_limit = 1400;
        longint start;
        longint answered_before [NUM_LINKS];
        for (int round = 0; round < 2; round++) begin
            page_key_t stream [NUM_LINKS][$];
            for (int l = 0; l < NUM_LINKS; l++) begin
                bit used [int];
                int bank;
                bank = (4 * round + l) % num_banks;
                for (int i = 0; i < 16; i++) begin
                    page_key_t fields;
                    do
                        fields = aim(l, bank, -1);
                    while (used.exists(int'(key_set(make_key(l, fields)))));
                    used[int'(key_set(make_key(l, fields)))] = 1;
                    stream[l].push_back(fields);
                    warm(l, fields);
                end
            end
            wait_quiet(3000, "walk share warm-up");
            for (int l = 0; l < NUM_LINKS; l++) begin
                sources[l].warm = stream[l];
                sources[l].mode = SOURCE_WARM;
            end
            tick(60);
            for (int l = 0; l < NUM_LINKS; l++)
                answered_before[l] = model.answered[l];
            start = cycle;
            invalidate(round, aim(round, -1, -1), 0, 1'b0);
            wait_invals(round, walk_limit, "walk while every bank it loads takes a lookup a cycle");
            $display("note: walk under load took %0d cycles, %0d %0d %0d %0d hits meanwhile", cycle - start,
                     model.answered[0] - answered_before[0], model.answered[1] - answered_before[1],
                     model.answered[2] - answered_before[2], model.answered[3] - answered_before[3]);
            set_defaults();
            wait_quiet(4000, "walk share drain");
            for (int l = 0; l < NUM_LINKS; l++)
                sources[l].warm.delete();
        end
    endtask

    // ========================================================================
    // A walk clears entries whose fill has landed but whose own replay waits
    // behind a stalled link. The cleared way is free again, so another
    // link's miss to the set evicts none of the set's other entries. Each
    // owner sits in the last waiting slot of its link, the others being held
    // by lookups parked on a request in another set.
    // ========================================================================
    function automatic int other_link(int link, int bank);
        return (link + 1 + bank % 3) % NUM_LINKS;
    endfunction

    task automatic walk_over_filled(input int link);
        page_key_t  pending_key [MAX_BANKS];
        page_key_t  blocker [MAX_BANKS];
        page_key_t  stored [MAX_BANKS][3];
        page_key_t  newcomer [MAX_BANKS];
        page_key_t  target;
        logic [7:0] func;
        int         hit_bank;
        int         waited;
        bit         others_busy;
        func     = probe_key[link].func ^ 8'h80;
        hit_bank = key_bank(make_key(link, probe_key[link]), num_banks);
        for (int b = 0; b < num_banks; b++) begin
            int set;
            set = fresh_set(b);
            for (int i = 0; i < 3; i++) begin
                stored[b][i] = aim(other_link(link, b), b, set);
                warm(other_link(link, b), stored[b][i]);
            end
            newcomer[b] = aim(other_link(link, b), b, set);
        end
        wait_quiet(3000, "walk over filled entries, warm-up");

        // Lower waiting slots taken. The bank of the stalled hits keeps one
        // slot free, because a lookup is issued only against a free slot.
        for (int b = 0; b < num_banks; b++) begin
            int set;
            set = fresh_set(b);
            do
                blocker[b] = aim(link, b, set);
            while (blocker[b].func == func);
            hosts[link].hold_key[make_key(link, blocker[b])] = 1;
            for (int i = 0; i < WAIT_SLOTS - ((b == hit_bank) ? 2 : 1); i++)
                sources[link].push(blocker[b], 1'b0, 1'b0, 6'(i));
        end
        for (int b = 0; b < num_banks; b++)
            wait_requests(link, make_key(link, blocker[b]), 1, 1000);

        for (int b = 0; b < num_banks; b++) begin
            int set;
            set = int'(key_set(make_key(other_link(link, b), stored[b][0])));
            do begin
                pending_key[b] = random_fields();
                pending_key[b].func = func;
                pending_key[b].page = '1;
                pending_key[b].page[7:0] = 8'h00;
                pending_key[b].page[7:0] = 8'(set) ^ key_set(make_key(link, pending_key[b]));
            end while (key_bank(make_key(link, pending_key[b]), num_banks) != b);
            hosts[link].hold_key[make_key(link, pending_key[b])] = 1;
            sources[link].push(pending_key[b], 1'b0, 1'b0, 6'(b));
        end
        for (int b = 0; b < num_banks; b++)
            wait_requests(link, make_key(link, pending_key[b]), 1, 1000);
        tick(20);

        // The link fills its output queue, then its fills land
        hosts[link].ready_percent = 0;
        for (int i = 0; i < LINK_CREDITS; i++)
            sources[link].push(probe_key[link], 1'b0, 1'b0, 6'(i));
        tick(60);
        hosts[link].release_all(cycle);
        tick(100);

        // Every page of the function, in every bank, named by a base whose
        // page bits all differ from the cleared entries' upper bits
        target      = pending_key[0];
        target.page = '0;
        invalidate(link, target, 36, 1'b1);
        tick(700);
        for (int b = 0; b < num_banks; b++)
            sources[other_link(link, b)].push(newcomer[b], 1'b0, 1'b0, 6'd0);
        waited      = 0;
        others_busy = 1;
        while (others_busy && waited < 2000) begin
            tick(1);
            waited++;
            others_busy = 0;
            for (int l = 0; l < NUM_LINKS; l++)
                if (l != link && (model.pending_count(l) > 0 || !sources[l].idle()))
                    others_busy = 1;
        end
        for (int b = 0; b < num_banks; b++)
            for (int i = 0; i < 3; i++)
                sources[other_link(link, b)].push(stored[b][i], 1'b0, 1'b0, 6'(i + 1));
        tick(200);
        for (int b = 0; b < num_banks; b++)
            for (int i = 0; i < 3; i++)
                expect_requests(other_link(link, b), stored[b][i], 1, "entry beside a way cleared while its fill awaited its replay");
        if (model.pending_count(link) == 0)
            bench_fail($sformatf("walk over filled entries: link %0d drained while xreq_ready was low", link));
        set_defaults();
        wait_quiet(4000, "walk over filled entries");
    endtask

    // ========================================================================
    // Invalidations
    // ========================================================================
    task automatic test_inval();
        page_key_t  walked [NUM_LINKS];
        page_key_t  pool [NUM_LINKS][$];
        page_key_t  stalled_hit;
        page_key_t  misses [3];
        page_key_t  big_page;
        page_key_t  base;
        page_attr_t attr;
        int         ranges [3] = '{0, 9, 36};
        int         done_before;
        int         itags [INVAL_DEPTH];
        int         waited;
        longint     xfers_at_done;

        walk_under_load();
        walk_over_filled(NUM_LINKS - 1);

        // Lookups to the walked set in every cycle around the walk
        for (int iteration = 0; iteration < 3; iteration++) begin
            int bank;
            int set;
            bank = (3 * iteration + 1) % num_banks;
            set  = int'(rng.below(256));
            for (int l = 0; l < NUM_LINKS; l++) begin
                walked[l] = aim(l, bank, set);
                warm(l, walked[l]);
            end
            wait_quiet(2000, "walked set warm-up");
            for (int l = 0; l < NUM_LINKS; l++) begin
                sources[l].warm.delete();
                sources[l].warm.push_back(walked[l]);
                sources[l].write_percent = 20;
                sources[l].mode          = SOURCE_WARM;
            end
            tick(100);

            // Four links on one set share it by rotating priority
            open_window();
            tick(200);
            window_open = 0;
            for (int l = 0; l < NUM_LINKS; l++)
                if (window_xfers[l] < 10)
                    bench_fail($sformatf("link %0d answered %0d times in 200 cycles while four links share bank %0d set %02h (%0d %0d %0d %0d)",
                                         l, window_xfers[l], bank, set, window_xfers[0], window_xfers[1],
                                         window_xfers[2], window_xfers[3]));
            invalidate(0, walked[0], ranges[iteration], iteration == 2);
            wait_invals(0, 8000, "walked set");
            xfers_at_done = hosts[0].xreq_transfers;
            tick(150);
            if (hosts[0].xreq_transfers - xfers_at_done < 10)
                bench_fail($sformatf("%0d lookups in the 150 cycles after the invalidation completion", hosts[0].xreq_transfers - xfers_at_done));
            set_defaults();
            wait_quiet(3000, "walked set drain");
            if (hosts[0].requests_for(make_key(0, walked[0])) < 2)
                bench_fail("the invalidated key was not asked for again");
        end

        // Invalidation completions wait for the drain; a second walk does not
        stalled_hit = aim(0, 1 % num_banks, -1);
        warm(0, stalled_hit);
        wait_quiet(1000, "drain test warm-up");
        hosts[0].hold_all = 1;
        for (int i = 0; i < 3; i++) begin
            misses[i] = aim(0, (i + 2) % num_banks, -1);
            sources[0].push(misses[i], 1'b0, 1'b0, 6'(i));
        end
        for (int i = 0; i < 3; i++)
            wait_requests(0, make_key(0, misses[i]), 1, 400);
        hosts[0].ready_percent = 0;
        for (int i = 0; i < 24; i++)
            sources[0].push(stalled_hit, 1'b0, 1'b0, 6'(i));
        tick(60);
        done_before = hosts[0].inval_done_order.size();
        hosts[0].overtake = 1;
        for (int i = 0; i < INVAL_DEPTH; i++) begin
            send_invalidation(0, aim(0, -1, -1), 3 * i, 1'b0, itags[i]);
            tick(5);
        end
        hosts[0].release_all(cycle);
        waited = 0;
        while (!(hosts[0].idle() && hosts[0].cpl_credits == INBOUND_DEPTH &&
                 model.host_outstanding_total() == 0) && waited < 6000) begin
            tick(1);
            waited++;
        end
        if (!(hosts[0].idle() && hosts[0].cpl_credits == INBOUND_DEPTH))
            bench_fail($sformatf("completions behind a second invalidation wait for the stalled link (queue %0d, credits %0d)",
                                 hosts[0].queue.size(), hosts[0].cpl_credits));
        tick(100);
        if (hosts[0].inval_done_order.size() != done_before)
            bench_fail("invalidation completed while its link queue was stalled");
        hosts[0].ready_percent = 100;
        wait_quiet(6000, "drain release");
        if (hosts[0].inval_done_order.size() != done_before + INVAL_DEPTH)
            bench_fail("invalidation completions missing after the drain");
        else
            for (int i = 0; i < INVAL_DEPTH; i++)
                if (hosts[0].inval_done_order[done_before + i] != itags[i])
                    bench_fail("invalidation completions out of order");
        set_defaults();

        // A pending 2 MB page invalidated by a 4 KB invalidation that overtakes its completion
        big_page = aim(2, -1, -1);
        attr      = '0;
        attr.kind = PAGE_MAPPED;
        attr.size = 2'd1;
        attr.r    = 1'b1;
        attr.w    = 1'b1;
        attr.x    = 1'b1;
        model.set_page(2, big_page, attr);
        hosts[2].hold_key[make_key(2, big_page)] = 1;
        sources[2].push(big_page, 1'b0, 1'b0, 6'd9);
        wait_requests(2, make_key(2, big_page), 1, 400);
        hosts[2].overtake = 1;
        base = big_page;
        base.page[8:0] = 9'h0;
        if (big_page.page[8:0] == 9'h0)
            base.page[0] = 1'b1;
        invalidate(2, base, 0, 1'b0);
        tick(30);
        hosts[2].release_key(make_key(2, big_page), cycle);
        wait_quiet(4000, "pending big_page page");
        expect_requests(2, big_page, 2, "pending big_page page invalidated");
        sources[2].push(big_page, 1'b0, 1'b0, 6'd10);
        wait_quiet(1000, "big_page page after invalidation");
        expect_requests(2, big_page, 2, "big_page page hit after its second fill");
        set_defaults();

        // A walk of link 0 and a fill of link 1 reach one set a few cycles apart
        for (int offset = -3; offset <= 3; offset += 2) begin
            int        bank;
            int        set;
            page_key_t victim;
            page_key_t filler;
            bank   = 6 % num_banks;
            set    = int'(rng.below(256));
            victim = aim(0, bank, set);
            filler = aim(1, bank, set);
            warm(0, victim);
            wait_quiet(1000, "walk and fill warm-up");
            hosts[1].hold_key[make_key(1, filler)] = 1;
            sources[1].push(filler, 1'b0, 1'b0, 6'd0);
            wait_requests(1, make_key(1, filler), 1, 400);
            if (offset < 0) begin
                hosts[1].release_key(make_key(1, filler), cycle);
                tick(-offset);
                invalidate(0, victim, 0, 1'b0);
            end else begin
                invalidate(0, victim, 0, 1'b0);
                tick(offset);
                hosts[1].release_key(make_key(1, filler), cycle);
            end
            wait_quiet(4000, "walk and fill to one set");
            sources[0].push(victim, 1'b0, 1'b0, 6'd1);
            sources[1].push(filler, 1'b0, 1'b0, 6'd1);
            wait_quiet(1000, "after a walk and a fill to one set");
            expect_requests(0, victim, 2, "walked key after a fill to its set");
            expect_requests(1, filler, 1, "filled key after a walk of its set");
        end

        // Invalidations among lookups and completions on every link
        for (int l = 0; l < NUM_LINKS; l++) begin
            model.pct_large[l]    = 25;
            model.pct_readonly[l] = 10;
            pool[l].delete();
            for (int i = 0; i < 24; i++)
                pool[l].push_back(aim(l, (l + i % 3) % num_banks, -1));
            sources[l].warm          = pool[l];
            sources[l].valid_percent = 60;
            sources[l].write_percent = 30;
            sources[l].exec_percent  = 20;
            sources[l].mode          = SOURCE_WARM;
            hosts[l].delay_min       = 10;
            hosts[l].delay_max       = 120;
            hosts[l].overtake        = (l >= 2);
            hosts[l].ready_percent   = 85;
        end
        for (int step = 0; step < 12; step++) begin
            int        link;
            int        range_pick;
            int        range_values [6] = '{0, 0, 1, 9, 12, 36};
            page_key_t target;
            tick(rng.range(120, 320));
            link   = int'(rng.below(NUM_LINKS));
            target = pool[link][rng.below(pool[link].size())];
            range_pick = int'(rng.below(6));
            if (model.invals_live(link) < INVAL_DEPTH)
                invalidate(link, target, range_values[range_pick], rng.chance(15));
        end
        set_defaults();
        wait_quiet(12000, "invalidations among traffic");
        for (int l = 0; l < NUM_LINKS; l++) begin
            model.pct_large[l]    = 0;
            model.pct_readonly[l] = 0;
        end

        walk_every_way();
    endtask

    // ========================================================================
    // Range-0 invalidations of every way of a set in the first bank. Fills
    // in a fresh set take the ways in order, so each way is walked once with
    // 2 MB entries, which are named by another 4 KB page of their region,
    // and once with 4 KB entries. The 4 KB keys are drawn with bit 2 of the
    // fold's first five bytes at zero, which random keys reach only half the
    // time.
    // ========================================================================
    function automatic logic [7:0] partial_fold(key_t key);
        logic [63:0] upper;
        logic [7:0]  fold;
        upper = {4'b0, key[67:8]};
        fold  = 8'h00;
        for (int i = 0; i < 5; i++)
            fold = fold ^ upper[i*8 +: 8];
        return fold;
    endfunction

    task automatic walk_every_way();
        page_key_t  keys [2][WAYS];
        page_key_t  target;
        page_attr_t attr;
        int         set;
        attr      = '0;
        attr.kind = PAGE_MAPPED;
        attr.size = 2'd1;
        attr.r    = 1'b1;
        attr.w    = 1'b1;

        // Every way of the set filled, one key after another
        for (int round = 0; round < 2; round++) begin
            set = fresh_set(0);
            for (int way = 0; way < WAYS; way++) begin
                do
                    keys[round][way] = aim(0, 0, set);
                while (round == 1 && partial_fold(make_key(0, keys[round][way]))[2]);
                if (round == 0)
                    model.set_page(0, keys[round][way], attr);
                sources[0].push(keys[round][way], 1'b0, 1'b0, 6'(way));
                wait_quiet(1000, "fill of every way of a set");
            end
        end

        // One invalidation for each way
        for (int round = 0; round < 2; round++) begin
            for (int way = 0; way < WAYS; way++) begin
                target = keys[round][way];
                if (round == 0)
                    target.page[8] = !target.page[8];
                invalidate(0, target, 0, 1'b0);
                wait_invals(0, 4000, "range-0 invalidation of one way");
            end
        end

        // Each key asks again
        for (int round = 0; round < 2; round++)
            for (int way = 0; way < WAYS; way++)
                sources[0].push(keys[round][way], 1'b0, 1'b0, 6'(way + 8));
        wait_quiet(2000, "lookups after range-0 invalidations");
        for (int round = 0; round < 2; round++)
            for (int way = 0; way < WAYS; way++)
                expect_requests(0, keys[round][way], 2,
                                round == 0 ? "2 MB way invalidated through another page"
                                           : "4 KB way invalidated by its own page");
        for (int way = 0; way < WAYS; way++)
            model.clear_page(0, keys[0][way], 2'd1);
    endtask

    // ========================================================================
    // Link queues full at every position: each pass holds 16 responses of
    // every link at a stalled port and one more lookup in the ingress, then
    // drains them, so the queues' write positions move on at every pass
    // ========================================================================
    task automatic link_queue_rotation();
        for (int pass = 0; pass < LINK_CREDITS; pass++) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                hosts[l].ready_percent = 0;
                for (int i = 0; i <= LINK_CREDITS; i++)
                    sources[l].push(probe_key[l], 1'b0, 1'b0, 6'(i));
            end
            tick(50);
            for (int l = 0; l < NUM_LINKS; l++)
                hosts[l].ready_percent = 100;
            wait_quiet(500, "link queue rotation");
        end
    endtask

    // ========================================================================
    // One link stalled at xreq_ready with a slow host
    // ========================================================================
    task automatic test_stall();
        page_key_t warm_set [NUM_LINKS][$];
        real       base_rate [NUM_LINKS];
        real       stalled_rate;
        int        bank;
        int        set;
        int        window = 800;
        int        waited;

        link_queue_rotation();

        for (int l = 0; l < NUM_LINKS; l++) begin
            for (int i = 0; i < 4 * num_banks; i++) begin
                warm_set[l].push_back(aim(l, i % num_banks, -1));
                warm(l, warm_set[l][i]);
            end
            sources[l].warm = warm_set[l];
        end
        wait_quiet(8000, "stall test warm-up");

        // Links 1 to 3 alone
        for (int l = 1; l < NUM_LINKS; l++) begin
            sources[l].write_percent = 20;
            sources[l].mode          = SOURCE_WARM;
        end
        tick(200);
        open_window();
        tick(window);
        window_open = 0;
        for (int l = 1; l < NUM_LINKS; l++) begin
            base_rate[l] = rate(window_xfers[l], window);
            sources[l].mode = SOURCE_QUEUE;
        end
        wait_quiet(3000, "stall baseline drain");

        // Link 0 stalled with misses and an invalidation waiting on its drain
        bank = 4 % num_banks;
        set  = int'(rng.below(256));
        hosts[0].ready_percent = 0;
        hosts[0].delay_min     = 300;
        hosts[0].delay_max     = 500;
        for (int i = 0; i < 4; i++)
            sources[0].push(aim(0, bank, set), 1'b0, 1'b0, 6'(i));
        for (int i = 0; i < 30; i++)
            sources[0].push(warm_set[0][i % warm_set[0].size()], 1'b0, 1'b0, 6'(i));
        tick(40);
        invalidate(0, aim(0, -1, -1), 0, 1'b0);
        tick(40);
        for (int l = 1; l < NUM_LINKS; l++) begin
            for (int i = 0; i < 2; i++)
                sources[l].push(aim(l, bank, set), 1'b0, 1'b0, 6'(i));
            sources[l].mode = SOURCE_WARM;
        end
        tick(200);
        open_window();
        tick(window);
        window_open = 0;
        for (int l = 1; l < NUM_LINKS; l++) begin
            stalled_rate = rate(window_xfers[l], window);
            $display("note: link %0d %0.3f hits per cycle alone, %0.3f with link 0 stalled",
                     l, base_rate[l], stalled_rate);
            if (stalled_rate < 0.9 * base_rate[l])
                bench_fail($sformatf("link %0d falls to %0.3f hits per cycle from %0.3f while link 0 is stalled",
                                     l, stalled_rate, base_rate[l]));
            sources[l].mode = SOURCE_QUEUE;
        end
        waited = 0;
        while (model.pending_count(1) + model.pending_count(2) + model.pending_count(3) > 0 &&
               waited < 4000) begin
            tick(1);
            waited++;
        end
        if (model.pending_count(1) + model.pending_count(2) + model.pending_count(3) > 0)
            bench_fail("links 1 to 3 have lookups waiting behind stalled link 0");
        if (model.pending_count(0) == 0)
            bench_fail("link 0 drained while xreq_ready was held low");
        if (model.invals_live(0) == 0)
            bench_fail("link 0 invalidation completed while its link queue was stalled");
        set_defaults();
        wait_quiet(8000, "stalled link released");
    endtask

    // ========================================================================
    // Injected errors, error completions and counters
    // ========================================================================
    task automatic test_errors();
        page_key_t  key_a;
        page_key_t  others [2];
        page_key_t  failing;
        page_key_t  bystander;
        page_attr_t attr;
        logic [31:0] value;
        longint     failed_before;
        int         set;

        // Single-bit translation error on a valid way: every hit is corrected
        key_a = aim(0, 0, -1);
        inject(0, 1'b0, 1);
        sources[0].push(key_a, 1'b0, 1'b0, 6'd0);
        wait_quiet(1000, "single-bit fill");
        for (int i = 0; i < 3; i++)
            sources[0].push(key_a, 1'b0, 1'b0, 6'(i + 1));
        wait_quiet(1000, "single-bit hits");
        model.expected_corrected += 4;
        expect_requests(0, key_a, 1, "single-bit error");
        check_counters("single-bit error");

        // Double-bit translation error: the way is dropped and asked for again
        key_a = aim(0, 1 % num_banks, -1);
        inject(1 % num_banks, 1'b0, 2);
        sources[0].push(key_a, 1'b0, 1'b0, 6'd0);
        wait_quiet(1000, "double-bit fill");
        sources[0].push(key_a, 1'b0, 1'b0, 6'd1);
        wait_quiet(1000, "double-bit hit");
        model.expected_uncorrectable += 1;
        expect_requests(0, key_a, 2, "double-bit error");
        check_counters("double-bit error");

        // Tag parity error written by a fill on a valid way
        key_a = aim(0, 2 % num_banks, -1);
        hosts[0].hold_key[make_key(0, key_a)] = 1;
        sources[0].push(key_a, 1'b0, 1'b0, 6'd0);
        wait_requests(0, make_key(0, key_a), 1, 400);
        inject(2 % num_banks, 1'b1, 0);
        hosts[0].release_key(make_key(0, key_a), cycle);
        wait_quiet(1000, "tag parity on a valid way");
        sources[0].push(key_a, 1'b0, 1'b0, 6'd1);
        wait_quiet(1000, "tag parity repaired");
        model.expected_parity += 1;
        expect_requests(0, key_a, 2, "tag parity on a valid way");
        check_counters("tag parity on a valid way");

        // Tag parity error on a valid way, cleared by a walk before any lookup
        key_a = aim(0, 2 % num_banks, -1);
        hosts[0].hold_key[make_key(0, key_a)] = 1;
        sources[0].push(key_a, 1'b0, 1'b0, 6'd0);
        wait_requests(0, make_key(0, key_a), 1, 400);
        inject(2 % num_banks, 1'b1, 0);
        hosts[0].release_key(make_key(0, key_a), cycle);
        wait_quiet(1000, "tag parity before a walk");
        invalidate(0, aim(0, -1, -1), 0, 1'b0);
        wait_invals(0, 4000, "walk over a way with a parity error");
        model.expected_parity += 1;
        check_counters("walk over a way with a parity error");
        sources[0].push(key_a, 1'b0, 1'b0, 6'd1);
        wait_quiet(1000, "lookup after the walk");
        expect_requests(0, key_a, 2, "way with a parity error cleared by a walk");

        // Tag parity error on a pending way with lookups parked on it
        set       = int'(rng.below(256));
        key_a     = aim(0, 3 % num_banks, set);
        others[0] = aim(0, 3 % num_banks, set);
        others[1] = aim(0, 3 % num_banks, set);
        inject(3 % num_banks, 1'b1, 0);
        hosts[0].hold_key[make_key(0, key_a)] = 1;
        sources[0].push(key_a, 1'b0, 1'b0, 6'd0);
        wait_requests(0, make_key(0, key_a), 1, 400);
        for (int i = 0; i < 3; i++)
            sources[0].push(key_a, 1'b0, 1'b0, 6'(i + 1));
        sources[0].push(others[0], 1'b0, 1'b0, 6'd4);
        sources[0].push(others[1], 1'b1, 1'b0, 6'd5);
        tick(60);
        hosts[0].release_key(make_key(0, key_a), cycle);
        wait_quiet(2000, "tag parity on a pending way");
        model.expected_parity += 1;
        expect_requests(0, key_a, 1, "tag parity on a pending way");
        expect_requests(0, others[0], 1, "parked behind a pending way with a parity error");
        expect_requests(0, others[1], 1, "parked behind a pending way with a parity error");
        check_counters("tag parity on a pending way");

        // Pending way with a parity error whose completion an invalidation overtakes
        key_a = aim(0, 4 % num_banks, -1);
        inject(4 % num_banks, 1'b1, 0);
        hosts[0].hold_key[make_key(0, key_a)] = 1;
        sources[0].push(key_a, 1'b0, 1'b0, 6'd0);
        wait_requests(0, make_key(0, key_a), 1, 400);
        hosts[0].overtake = 1;
        invalidate(0, key_a, 0, 1'b0);
        wait_invals(0, 4000, "invalidation of a pending way with a parity error");
        hosts[0].release_key(make_key(0, key_a), cycle);
        wait_quiet(2000, "stale completion on a pending way with a parity error");
        model.expected_parity += 1;
        expect_requests(0, key_a, 2, "stale completion discarded");
        check_counters("pending way with a parity error, invalidated");
        set_defaults();

        // Error completion: the key's lookups fail, the link's others in the set replay
        set       = int'(rng.below(256));
        failing   = aim(0, 5 % num_banks, set);
        bystander = aim(0, 5 % num_banks, set);
        attr      = '0;
        attr.kind = PAGE_ERROR;
        model.set_page(0, failing, attr);
        failed_before = model.status_count[STATUS_FAILED];
        hosts[0].hold_key[make_key(0, failing)] = 1;
        sources[0].push(failing, 1'b0, 1'b0, 6'd0);
        wait_requests(0, make_key(0, failing), 1, 400);
        sources[0].push(failing, 1'b1, 1'b0, 6'd1);
        sources[0].push(failing, 1'b0, 1'b0, 6'd2);
        sources[0].push(bystander, 1'b0, 1'b0, 6'd3);
        tick(60);
        hosts[0].release_key(make_key(0, failing), cycle);
        wait_quiet(2000, "error completion");
        if (model.status_count[STATUS_FAILED] - failed_before != 3)
            bench_fail($sformatf("error completion: %0d lookups failed, expected 3",
                                 model.status_count[STATUS_FAILED] - failed_before));
        expect_requests(0, bystander, 1, "lookup parked behind an error completion");
        model.clear_page(0, failing, 2'd0);

        // Completion with R = W = 0 is not kept: the next lookup asks again
        failing   = aim(0, 6 % num_banks, -1);
        attr      = '0;
        attr.kind = PAGE_ABSENT;
        model.set_page(0, failing, attr);
        failed_before = model.status_count[STATUS_FAILED];
        sources[0].push(failing, 1'b0, 1'b0, 6'd0);
        wait_quiet(1000, "page not present");
        model.clear_page(0, failing, 2'd0);
        sources[0].push(failing, 1'b0, 1'b0, 6'd1);
        wait_quiet(1000, "page mapped since");
        if (model.status_count[STATUS_FAILED] - failed_before != 1)
            bench_fail("page not present: expected exactly one failed lookup");
        expect_requests(0, failing, 2, "page mapped after a not-present answer");

        // Completions that find no pending way are dropped and counted
        for (int i = 0; i < 3; i++) begin
            page_key_t stray;
            stray      = aim(2, -1, -1);
            stray.func = 8'hFE;
            hosts[2].send_unsolicited(stray, cycle);
        end
        set   = int'(rng.below(256));
        key_a = aim(1, 7 % num_banks, set);
        hosts[1].hold_key[make_key(1, key_a)] = 1;
        sources[1].push(key_a, 1'b0, 1'b0, 6'd0);
        wait_requests(1, make_key(1, key_a), 1, 400);
        hosts[1].send_unsolicited(aim(1, 7 % num_banks, set), cycle);
        tick(40);
        hosts[1].release_key(make_key(1, key_a), cycle);
        wait_quiet(2000, "dropped completions");
        check_counters("dropped completions");

        // Counters clear on a write; other addresses read zero
        clear_counters();
        check_counters("cleared counters");
        u_reg.write(16'h0040, 32'hFFFF_FFFF);
        u_reg.expect_value(16'h0040, 32'hFFFF_FFFF, 32'h0, "unmapped 0040");
        u_reg.write(REG_ID, 32'h0);
        u_reg.expect_value(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
        u_reg.expect_value(16'h000C, 32'hFFFF_FFFF, 32'h0, "unmapped 000C");
        u_reg.expect_value(16'hFFFC, 32'hFFFF_FFFF, 32'h0, "unmapped FFFC");
        value = {24'h0, 4'(5 % num_banks), 1'b0, 2'd3, 1'b0};
        u_reg.write(REG_INJECT, value);
        u_reg.expect_value(REG_INJECT, 32'h0000_00F7, value, "INJECT with nothing armed");
    endtask

    // ========================================================================
    // Dropped completions of the last link counted up to saturation. Its
    // inbound credits set the pace, about 0.8 completions a cycle.
    // ========================================================================
    page_key_t stray_keys [MAX_BANKS];
    longint    strays_sent;

    task automatic drop_completions(input int link, input int count);
        int sent;
        int waited;
        sent = 0;
        while (sent < count) begin
            while (sent < count && hosts[link].queue.size() < 2 * INBOUND_DEPTH) begin
                hosts[link].send_unsolicited(stray_keys[sent % num_banks], cycle);
                sent++;
                strays_sent++;
            end
            tick(1);
        end

        // Every completion out of the inbound queue, then time for its count
        waited = 0;
        while (!(hosts[link].idle() && hosts[link].cpl_credits == INBOUND_DEPTH) && waited < 200) begin
            tick(1);
            waited++;
        end
        if (!hosts[link].idle() || hosts[link].cpl_credits != INBOUND_DEPTH)
            bench_fail($sformatf("link %0d: %0d completions unsent and %0d atscpl credits held after %0d cycles",
                                 link, hosts[link].queue.size(), hosts[link].cpl_credits, waited));
        tick(64);
    endtask

    task automatic test_saturate();
        int          link;
        logic [15:0] address;
        longint      start_cycle;
        link           = NUM_LINKS - 1;
        address        = REG_DROPPED + 16'(4 * link);
        start_cycle    = cycle;
        strays_sent    = 0;

        // One stray key per bank, so that no fill queue sets the pace
        for (int b = 0; b < num_banks; b++) begin
            do begin
                stray_keys[b]      = random_fields();
                stray_keys[b].func = 8'hFE;
            end while (key_bank(make_key(link, stray_keys[b]), num_banks) != b);
        end

        // Counted up to the top without wrapping
        u_reg.write(address, 32'h0);
        model.expected_dropped[link] = 0;
        drop_completions(link, 65534);
        check_counters("one below saturation");
        drop_completions(link, 1);
        check_counters("at the top of the count");

        // Held at the top by further drops and by reads
        for (int burst = 0; burst < 2; burst++) begin
            drop_completions(link, 2 * num_banks);
            u_reg.expect_value(address, 32'hFFFF_FFFF, 32'h0000_FFFF, "DROPPED of the last link, saturated");
        end
        check_counters("saturated");

        // A write clears the saturated count
        u_reg.write(address, 32'h0);
        model.expected_dropped[link] = 0;
        u_reg.expect_value(address, 32'hFFFF_FFFF, 32'h0, "DROPPED of the last link, cleared from saturation");
        drop_completions(link, 1);
        check_counters("first drop after a clear from saturation");
        $display("note: %0d completions of link %0d dropped in %0d cycles",
                 strays_sent, link, cycle - start_cycle);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    task automatic start_traffic();
        for (int l = 0; l < NUM_LINKS; l++) begin
            sources[l].warm.delete();
            for (int i = 0; i < 16; i++)
                sources[l].warm.push_back(aim(l, -1, -1));
            sources[l].valid_percent = 70;
            sources[l].write_percent = 30;
            sources[l].exec_percent  = 20;
            sources[l].mode          = SOURCE_WARM;
            hosts[l].delay_min       = 5;
            hosts[l].delay_max       = 80;
            hosts[l].np_limit        = 8;
            hosts[l].ready_percent   = 80;
        end
    endtask

    task automatic first_lookups();
        for (int l = 0; l < NUM_LINKS; l++)
            sources[l].push(aim(l, -1, -1), 1'b0, 1'b0, 6'd0);
    endtask

    // Core reset in mid-traffic, with a register access held across it
    task automatic core_reset_in_traffic(input bit with_mgmt);
        logic [31:0] value;
        bit          ok;
        start_traffic();
        invalidate(1, aim(1, -1, -1), 9, 1'b0);
        tick(int'(rng.range(150, 400)));
        u_reg.start(1'b0, REG_ID, 32'h0);
        mgmt_tick(1);
        junk_in_reset = 1;
        fork
            assert_resets(1'b1, with_mgmt);
            begin
                @(negedge rst_n);
                tick(2);
                for (int l = 0; l < NUM_LINKS; l++)
                    hosts[l].np_limit = 0;
                first_lookups();
                if (with_mgmt)
                    u_reg.start(1'b0, REG_CONFIG, 32'h0);
            end
        join
        junk_in_reset = 0;
        u_reg.finish(value, ok);
        if (!with_mgmt && (!ok || value != ID_VALUE))
            bench_fail($sformatf("read held across a core reset: ok %0b data %08h", ok, value));
        if (!with_mgmt) begin
            u_reg.read(REG_STATUS, value);
            if (value != 32'h0 || lkup_ready != 4'h0)
                bench_fail($sformatf("STATUS %08h and lkup_ready %h just after a core reset, before the tags can be cleared",
                                     value, lkup_ready));
        end
        if (with_mgmt && (!ok || (value[7:0] != 8'h48 && value[7:0] != 8'h46)))
            bench_fail($sformatf("read in the first cycle after both resets: ok %0b data %08h",
                                 ok, value));

        // Credits restart from zero: any request before the host grants one fails
        wait_ready("after a core reset");
        tick(150);
        if (model.pending_total() == 0)
            bench_fail("the first lookups after the core reset were answered without a request credit");
        for (int l = 0; l < NUM_LINKS; l++)
            hosts[l].np_limit = 4;
        set_defaults();
        wait_quiet(8000, "after a core reset");
        clear_counters();
    endtask

    // Management reset in mid-traffic, with a write interrupted
    task automatic mgmt_reset_in_traffic();
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit          ok;
        start_traffic();
        invalidate(2, aim(2, -1, -1), 0, 1'b0);
        tick(int'(rng.range(100, 300)));
        old_value = {24'h0, 4'(1), 1'b0, 2'd3, 1'b0};
        new_value = {24'h0, 4'(2), 1'b0, 2'd0, 1'b0};
        u_reg.write(REG_INJECT, old_value);
        u_reg.start(1'b1, REG_INJECT, new_value);
        mgmt_tick(2);
        fork
            assert_resets(1'b0, 1'b1);
            begin
                @(negedge mgmt_rst_n);
                u_reg.finish(value, ok);
                u_reg.start(1'b0, REG_INJECT, 32'h0);
            end
        join
        u_reg.finish(value, ok);
        if (!ok || ((value & 32'hF7) != old_value && (value & 32'hF7) != new_value && value != 32'h0))
            bench_fail($sformatf("INJECT reads %08h after a management reset, expected %08h, %08h or zero",
                                 value, old_value, new_value));
        tick(200);
        set_defaults();
        wait_quiet(8000, "after a management reset");
    endtask

    // Each reset at every cycle of a register access in flight
    task automatic reset_sweep(input bit core, input bit mgmt, input int steps, input int step_clk);
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] held_value;
        logic [31:0] new_value;
        bit          ok;
        bit          acked_before;
        for (int delay = 0; delay < steps; delay++) begin
            acked_before = 0;
            old_value  = {24'h0, 4'(delay % 8), 1'b0, 2'd0, 1'b0};
            held_value = {24'h0, 4'((delay + 3) % 8), 1'b0, 2'd3, 1'b0};
            new_value  = {24'h0, 4'((delay + 5) % 8), 1'b0, 2'd3, 1'b0};
            u_reg.write(REG_INJECT, old_value);
            @(posedge mgmt_clk);
            u_reg.start(1'b1, REG_INJECT, held_value);
            @(posedge mgmt_clk);
            if (step_clk > 0)
                tick(delay * step_clk);
            else
                mgmt_tick(delay);
            fork
                assert_resets(core, mgmt);
                begin
                    if (mgmt) begin
                        @(negedge mgmt_rst_n);
                        u_reg.finish(value, ok);
                        u_reg.start(1'b0, REG_INJECT, 32'h0);
                    end else begin
                        @(negedge rst_n);
                        acked_before = u_reg.done;
                    end
                end
            join
            u_reg.finish(value, ok);
            if (!mgmt) begin
                if (!ok)
                    bench_fail($sformatf("write held across a core reset at step %0d was not acknowledged", delay));
                u_reg.read(REG_INJECT, value);

                // An access acknowledged before the reset may have been cleared by it
                if ((value & 32'hF7) != held_value && !(acked_before && value == 32'h0))
                    bench_fail($sformatf("core reset at step %0d: INJECT reads %08h, expected %08h",
                                         delay, value, held_value));
            end else begin
                if (!ok || ((value & 32'hF7) != old_value && (value & 32'hF7) != held_value && value != 32'h0))
                    bench_fail($sformatf("reset at step %0d: INJECT reads %08h in the first access, expected %08h, %08h or zero",
                                         delay, value, old_value, held_value));
            end
            u_reg.write(REG_INJECT, new_value);
            mgmt_tick(12);
            u_reg.read(REG_INJECT, value);
            if ((value & 32'hF7) != new_value)
                bench_fail($sformatf("reset at step %0d: INJECT reads %08h, expected %08h after a later write",
                                     delay, value, new_value));
        end
    endtask

    // ========================================================================
    // Core reset while a bank passes on uncorrectable events. The walk of an
    // invalidation finds four uncorrectable ways a set in six consecutive
    // sets, faster than the bank passes them on, so the bank's event flag is
    // high for about 24 cycles, from about s + 10 cycles after the
    // invalidation transfers, where s is the first of the sets. The reset
    // reaches the banks at about s + 22, near the middle, and every count
    // must be lost with it.
    // ========================================================================
    localparam int BURST_SETS  = 6;
    localparam int BURST_RESET = 18;

    task automatic reset_in_error_burst();
        page_key_t   keys [BURST_SETS][NUM_LINKS];
        logic [31:0] value;
        longint      walk_sent;
        int          bank;
        int          first_set;

        bank = 3 % num_banks;
        do begin
            bit free;
            first_set = int'(rng.below(256 - BURST_SETS));
            free      = 1;
            for (int s = 0; s < BURST_SETS; s++)
                if (set_claimed.exists(bank * 256 + first_set + s))
                    free = 0;
            if (free)
                break;
        end while (1);
        for (int s = 0; s < BURST_SETS; s++)
            claim_set(bank, first_set + s);

        // One miss of every link in every set, answers held
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].np_limit = 16;
            for (int s = 0; s < BURST_SETS; s++) begin
                keys[s][l] = aim(l, bank, first_set + s);
                hosts[l].hold_key[make_key(l, keys[s][l])] = 1;
                sources[l].push(keys[s][l], 1'b0, 1'b0, 6'(s));
            end
        end
        for (int l = 0; l < NUM_LINKS; l++)
            for (int s = 0; s < BURST_SETS; s++)
                wait_requests(l, make_key(l, keys[s][l]), 1, 2000);

        // Replays held at a stalled xreq port, so only the walk reads the ways
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].ready_percent = 0;
            for (int i = 0; i < LINK_CREDITS + 2; i++)
                sources[l].push(probe_key[l], 1'b0, 1'b0, 6'(i));
        end
        tick(100);

        // Every fill stores a translation with bits 0 and 1 flipped
        for (int s = 0; s < BURST_SETS; s++) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                u_reg.write(REG_INJECT, {24'h0, 4'(bank), 1'b0, 2'd2, 1'b0});
                hosts[l].release_key(make_key(l, keys[s][l]), cycle);
                tick(40);
            end
        end

        // Walk, and the reset in the middle of its events
        invalidate(0, aim(0, -1, -1), 0, 1'b0);
        while (model.invals[0][$].sent < 0)
            tick(1);
        walk_sent = model.invals[0][$].sent;
        while (cycle < walk_sent + first_set + BURST_RESET)
            tick(1);
        assert_resets(1'b1, 1'b0);
        model.expected_dropped       = '{default: 0};
        model.expected_corrected     = 0;
        model.expected_uncorrectable = 0;
        model.expected_parity        = 0;
        set_defaults();
        wait_ready("after a reset in an error burst");
        tick(40);
        u_reg.read(REG_UNCORRECTABLE, value);
        if (value != 32'h0)
            bench_fail($sformatf("reset in an error burst: UNCORRECTABLE reads %0d after the reset, expected 0", value));
        check_counters("after a reset in an error burst");
    endtask

    task automatic test_reset();
        int access_mgmt;

        // Core reset alone, then both together, in mid-traffic
        core_reset_in_traffic(1'b0);
        check_pools("after a core reset in traffic");
        core_reset_full_columns();
        check_pools("after a core reset with full return columns");
        core_reset_in_traffic(1'b1);

        // Management reset alone: traffic carries on
        mgmt_reset_in_traffic();

        // Every cycle of an access in flight
        u_reg.write(REG_INJECT, 32'h0);
        access_mgmt = u_reg.latency + 2;
        $display("note: a register write takes %0d mgmt_clk cycles", u_reg.latency);
        reset_sweep(1'b1, 1'b0, 4 * access_mgmt, 1);
        reset_sweep(1'b0, 1'b1, access_mgmt, 0);
        reset_sweep(1'b1, 1'b1, access_mgmt, 0);
        wait_ready("after the reset sweep");

        // Core reset in a burst of uncorrectable events
        reset_in_error_burst();

        // Scan mode entered and left under reset, then a functional reset
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n     = 1'b0;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        tick(20);
        scan_en   = 1'b0;
        test_mode = 1'b0;
        tick(4);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        wait_ready("after scan mode");
        clear_counters();
        set_defaults();

        // Traffic after the last reset
        start_traffic();
        tick(600);
        set_defaults();
        wait_quiet(8000, "traffic after the resets");
    endtask

    // ========================================================================
    // Random mixed traffic
    // ========================================================================
    task automatic test_random();
        page_key_t pool [NUM_LINKS][$];
        int        hot_bank;
        int        hot_set;
        int        pool_size;
        int        hot_keys;
        int        inval_percent;
        int        length = 5000;

        // Each seed draws its own regime
        hot_bank      = int'(rng.below(num_banks));
        hot_set       = int'(rng.below(256));
        pool_size     = rng.range(12, 300);
        hot_keys      = rng.range(0, 10);
        inval_percent = rng.range(10, 60);
        $display("note: random regime: %0d keys per link, %0d in bank %0d set %02h, %0d%% invalidation slots",
                 pool_size, hot_keys, hot_bank, hot_set, inval_percent);
        for (int l = 0; l < NUM_LINKS; l++) begin
            model.pct_large[l]    = int'(rng.below(30));
            model.pct_error[l]    = int'(rng.below(5));
            model.pct_absent[l]   = int'(rng.below(5));
            model.pct_readonly[l] = int'(rng.below(30));
            model.pct_noexec[l]   = int'(rng.below(50));
            model.pct_untrans[l]  = int'(rng.below(8));
            for (int i = 0; i < pool_size; i++)
                pool[l].push_back(aim(l, -1, -1));
            for (int i = 0; i < hot_keys; i++)
                pool[l].push_back(aim(l, hot_bank, (i < 5) ? hot_set : -1));
            sources[l].warm          = pool[l];
            sources[l].valid_percent = rng.range(40, 100);
            sources[l].write_percent = rng.range(0, 60);
            sources[l].exec_percent  = rng.range(0, 40);
            sources[l].mode          = SOURCE_WARM;
            hosts[l].delay_min       = rng.range(2, 20);
            hosts[l].delay_max       = hosts[l].delay_min + rng.range(0, 250);
            hosts[l].ready_percent   = rng.range(60, 100);
            hosts[l].overtake        = rng.chance(50);
            hosts[l].np_limit        = rng.range(1, 8);
            hosts[l].p_limit         = rng.range(1, 3);
        end

        for (int t = 0; t < length; t += 100) begin
            int          link;
            logic [15:0] address;
            logic [31:0] value;
            bit          ok;

            // A register read crosses the clocks under load
            address = rng.chance(50) ? REG_ID : REG_STATUS;
            u_reg.start(1'b0, address, 32'h0);
            tick(100);
            u_reg.finish(value, ok);
            if (!ok || value != ((address == REG_ID) ? ID_VALUE : 32'h1))
                bench_fail($sformatf("register %04h reads %08h under load", address, value));
            link = int'(rng.below(NUM_LINKS));
            if (rng.chance(inval_percent)) begin
                int range_values [6] = '{0, 0, 4, 9, 18, 36};
                if (model.invals_live(link) < INVAL_DEPTH)
                    invalidate(link, pool[link][rng.below(pool[link].size())],
                               range_values[rng.below(6)], rng.chance(15));
            end
            case (rng.below(8))
                0: begin
                    page_key_t stray;
                    stray      = aim(link, -1, -1);
                    stray.func = 8'hFE;
                    hosts[link].send_unsolicited(stray, cycle);
                end
                1: hosts[link].ready_percent = (hosts[link].ready_percent == 0) ? rng.range(60, 100) : 0;
                2: hosts[link].np_limit = (hosts[link].np_limit == 0) ? rng.range(1, 8) : 0;
                3: begin
                    page_attr_t attr;
                    attr      = '0;
                    attr.kind = PAGE_MAPPED;
                    attr.r    = 1'b1;
                    attr.w    = 1'b1;
                    attr.x    = 1'b1;

                    // Absent and failing pages may be mapped without an invalidation
                    foreach (pool[link][i])
                        if (model.page_attributes(link, pool[link][i]).kind != PAGE_MAPPED)
                            model.set_page(link, pool[link][i], attr);
                end
                4: hosts[link].delay_max = hosts[link].delay_min + rng.range(0, 400);
                default: sources[link].valid_percent = rng.range(30, 100);
            endcase
        end
        set_defaults();
        wait_quiet(20000, "random traffic");
    endtask

    // ========================================================================
    // Return columns
    // ========================================================================
    // Hits of one link to one bank must leave in the order of their lookups.
    // The check is armed only while every lookup is a hit by construction.
    bit          order_armed   = 0;
    int          order_bank    [NUM_LINKS][logic [15:0]];
    logic [15:0] order_queue   [NUM_LINKS][MAX_BANKS][$];
    longint      order_checked = 0;

    always @(posedge clk) begin
        if (order_armed && rst_n) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                lookup_t offered;
                xreq_t   seen;
                int      bank;
                offered = lkup_data[l*90 +: 90];
                seen    = xreq_data[l*80 +: 80];
                if (lkup_valid[l] && lkup_ready[l]) begin
                    bank = key_bank(lookup_key(l, offered), num_banks);
                    order_queue[l][bank].push_back(offered.tag);
                    order_bank[l][offered.tag] = bank;
                end
                if (xreq_valid[l] && xreq_ready[l] && order_bank[l].exists(seen.tag)) begin
                    bank = order_bank[l][seen.tag];
                    order_bank[l].delete(seen.tag);
                    if (order_queue[l][bank][0] != seen.tag)
                        bench_fail($sformatf("link %0d bank %0d: hit tag %04h left before tag %04h, looked up earlier",
                                             l, bank, seen.tag, order_queue[l][bank][0]));
                    foreach (order_queue[l][bank][i])
                        if (order_queue[l][bank][i] == seen.tag) begin
                            order_queue[l][bank].delete(i);
                            break;
                        end
                    order_checked++;
                end
            end
        end
    end

    task automatic arm_order();
        for (int l = 0; l < NUM_LINKS; l++) begin
            order_bank[l].delete();
            for (int b = 0; b < MAX_BANKS; b++)
                order_queue[l][b].delete();
        end
        order_armed = 1;
    endtask

    task automatic disarm_order(input string what);
        order_armed = 0;
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                if (order_queue[l][b].size() != 0)
                    bench_fail($sformatf("%s: %0d hits of link %0d bank %0d never left", what,
                                         order_queue[l][b].size(), l, b));
    endtask

    // Request credits of every link used up, so that misses wait in the ATS
    // slots until the credits come back
    task automatic withhold_requests(input string what);
        int waited;
        bit held;
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].np_limit = 0;
            for (int i = 0; i < 4; i++)
                sources[l].push(aim(l, -1, -1), 1'b0, 1'b0, 6'(i));
        end
        waited = 0;
        held   = 1;
        while (held && waited < 2000) begin
            tick(1);
            waited++;
            held = 0;
            for (int l = 0; l < NUM_LINKS; l++)
                if (hosts[l].np_held != 0 || !sources[l].idle())
                    held = 1;
        end
        if (held)
            bench_fail($sformatf("%s: request credits still held after %0d cycles", what, waited));
    endtask

    // Both banks of each column answer every link at once: hits in order,
    // walk markers among them, stalled links, and ATS slots of one column
    // picked for all links together
    task automatic return_columns();
        page_key_t stream [NUM_LINKS][MAX_BANKS][$];
        page_key_t missed [NUM_LINKS][$];
        longint    requests_before;
        int        columns;
        columns = num_banks / 2;

        // Two keys of every link in every bank, each in a set of its own
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                for (int i = 0; i < 2; i++) begin
                    stream[l][b].push_back(aim(l, b, fresh_set(b)));
                    warm(l, stream[l][b][i]);
                end
        wait_quiet(6000, "return columns warm-up");

        // Every link streams into the two banks of one column, then of all
        requests_before = model.requests[0] + model.requests[1] + model.requests[2] + model.requests[3];
        arm_order();
        for (int c = 0; c <= columns; c++) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                sources[l].warm.delete();
                for (int b = 0; b < num_banks; b++)
                    if (c == columns || b % columns == c)
                        foreach (stream[l][b][i])
                            sources[l].warm.push_back(stream[l][b][i]);
                sources[l].write_percent = 30;
                sources[l].mode          = SOURCE_WARM;
                hosts[l].ready_percent   = (l == c % NUM_LINKS) ? 0 : ((l % 2 == 0) ? 40 : 100);
            end
            tick(250);

            // Walk markers of a link that is not stalled join the buffers
            // behind the hits. A walk takes every bank for over 256 cycles,
            // so one a round is enough.
            if (model.invals_live((c + 1) % NUM_LINKS) < INVAL_DEPTH)
                invalidate((c + 1) % NUM_LINKS, aim((c + 1) % NUM_LINKS, -1, -1), 0, 1'b0);
            tick(150);
        end
        set_defaults();
        wait_quiet(6000, "return columns hits");
        disarm_order("return columns hits");
        if (model.requests[0] + model.requests[1] + model.requests[2] + model.requests[3] != requests_before)
            bench_fail("return columns: a translation request while every lookup should hit");
        $display("note: return columns checked the order of %0d hits", order_checked);

        // One miss of every link in each bank of a column waits in its slot
        for (int c = 0; c < columns; c++) begin
            withhold_requests("return columns");
            for (int l = 0; l < NUM_LINKS; l++) begin
                missed[l].delete();
                for (int i = 0; i < 2; i++) begin
                    missed[l].push_back(aim(l, c, fresh_set(c)));
                    missed[l].push_back(aim(l, c + columns, fresh_set(c + columns)));
                end
                foreach (missed[l][i])
                    sources[l].push(missed[l][i], 1'b0, 1'b0, 6'(i));
            end
            tick(80);
            for (int l = 0; l < NUM_LINKS; l++)
                if (hosts[l].requests_for(make_key(l, missed[l][0])) != 0)
                    bench_fail($sformatf("return columns: link %0d sent a request without a credit", l));
            set_defaults();
            wait_quiet(6000, "return columns ATS slots");
            for (int l = 0; l < NUM_LINKS; l++)
                foreach (missed[l][i])
                    expect_requests(l, missed[l][i], 1, "misses of every link in both banks of a column");
        end
    endtask

    // Core reset while the return buffers hold hits, every ATS slot holds a
    // request and one link queue is full, then lookups from the first cycle
    task automatic core_reset_full_columns();
        page_key_t stream [NUM_LINKS][$];
        int        columns;
        columns = num_banks / 2;
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                if (b % columns < 2) begin
                    stream[l].push_back(aim(l, b, fresh_set(b)));
                    warm(l, stream[l][$]);
                end
        wait_quiet(4000, "full columns warm-up");

        withhold_requests("full columns");
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                sources[l].push(aim(l, b, fresh_set(b)), 1'b0, 1'b0, 6'(b));
        tick(60);
        for (int l = 0; l < NUM_LINKS; l++) begin
            sources[l].warm          = stream[l];
            sources[l].write_percent = 30;
            sources[l].mode          = SOURCE_WARM;
            hosts[l].ready_percent   = (l == NUM_LINKS - 1) ? 0 : 100;
        end
        tick(int'(rng.range(60, 90)));
        for (int l = 0; l < NUM_LINKS; l++)
            if (model.pending_count(l) < num_banks)
                bench_fail($sformatf("full columns: link %0d has %0d lookups outstanding before the reset",
                                     l, model.pending_count(l)));

        junk_in_reset = 1;
        fork
            assert_resets(1'b1, 1'b0);
            begin
                @(negedge rst_n);
                tick(2);
                first_lookups();
            end
        join
        junk_in_reset = 0;
        set_defaults();
        wait_ready("after a core reset with full return columns");
        wait_quiet(8000, "after a core reset with full return columns");
        clear_counters();
    endtask

    // ========================================================================
    // Walk markers behind other links' responses: three links stream hits
    // into every bank while the fourth, with nothing outstanding, walks. The
    // markers join buffers whose entries of other links wait for their link
    // arbiters. A marker leaves only as the first entry of its buffer, so the
    // walking link transfers nothing on xreq and its completions follow the
    // last markers.
    // ========================================================================
    task automatic markers_behind_heads();
        localparam int WALKS = 8;
        page_key_t stream [NUM_LINKS][$];
        longint    transfers_before;

        // Two keys of every link in every bank, each in a set of its own
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                for (int i = 0; i < 2; i++) begin
                    stream[l].push_back(aim(l, b, fresh_set(b)));
                    warm(l, stream[l][$]);
                end
        wait_quiet(6000, "walk markers warm-up");

        // Each link walks while the others stream
        arm_order();
        for (int walker = 0; walker < NUM_LINKS; walker++) begin
            for (int l = 0; l < NUM_LINKS; l++)
                if (l != walker) begin
                    sources[l].warm = stream[l];
                    sources[l].mode = SOURCE_WARM;
                end
            tick(60);
            transfers_before = hosts[walker].xreq_transfers;
            for (int i = 0; i < WALKS; i++)
                invalidate(walker, aim(walker, -1, -1), 0, 1'b0);
            wait_invals(walker, INVAL_DEPTH * 2400, "walks of an idle link among other links' hits");
            if (hosts[walker].xreq_transfers != transfers_before)
                bench_fail($sformatf("walk markers: link %0d transferred %0d translated requests during its walks with no lookup outstanding",
                                     walker, hosts[walker].xreq_transfers - transfers_before));
            set_defaults();
            wait_quiet(3000, "walk markers drain");
        end
        disarm_order("walk markers behind other links' hits");
    endtask

    // ========================================================================
    // Return arbiter rotation: a link streams one lookup a cycle to two
    // banks while one lookup to a third bank is held back in that bank by
    // the other links. Once it reaches the arbiter, each other bank may go
    // ahead of it at most once, so no more than seven later responses of its
    // link can pass it. A fixed or broken rotation lets the stream pass it
    // until the stream ends.
    // The other links' lookups go to the same set and are accepted two to
    // four cycles earlier, so that they are issued first and the held-back
    // lookup waits at the set interlock inside the bank. Lookups that meet
    // it at the issue stage would hold up the whole stream instead.
    // ========================================================================
    task automatic link_rotation();
        int        flow_banks [2][2];
        int        victim_bank [2];
        int        victim_set [2];
        page_key_t flow_keys [NUM_LINKS][2][4];
        page_key_t victim_keys [NUM_LINKS][2];
        int        worst;

        flow_banks  = '{'{0, 1}, '{num_banks - 2, num_banks - 1}};
        victim_bank = '{num_banks - 1, 0};
        victim_set  = '{fresh_set(num_banks - 1), fresh_set(0)};
        for (int l = 0; l < NUM_LINKS; l++) begin
            for (int pattern = 0; pattern < 2; pattern++) begin
                for (int i = 0; i < 4; i++) begin
                    flow_keys[l][pattern][i] = aim(l, flow_banks[pattern][i % 2],
                                                   fresh_set(flow_banks[pattern][i % 2]));
                    warm(l, flow_keys[l][pattern][i]);
                end
                victim_keys[l][pattern] = aim(l, victim_bank[pattern], victim_set[pattern]);
                warm(l, victim_keys[l][pattern]);
            end
        end
        wait_quiet(4000, "rotation warm-up");

        worst = 0;
        for (int l = 0; l < NUM_LINKS; l++) begin
            for (int pattern = 0; pattern < 2; pattern++) begin
                for (int offset = 0; offset < 3; offset++) begin
                    hit_record_t victim;
                    int          passed;
                    load_hits.delete();
                    load_watch = 1;
                    tick(2);

                    // Stream, the held-back lookup, more stream
                    for (int i = 0; i < 16; i++)
                        sources[l].push(flow_keys[l][pattern][i % 4], 1'b0, 1'b0, 6'(i));
                    sources[l].push(victim_keys[l][pattern], 1'b0, 1'b0, 6'd63);
                    for (int i = 16; i < 48; i++)
                        sources[l].push(flow_keys[l][pattern][i % 4], 1'b0, 1'b0, 6'(i));
                    tick(12 + offset);
                    for (int other = 0; other < NUM_LINKS; other++)
                        if (other != l)
                            sources[other].push(victim_keys[other][pattern], 1'b0, 1'b0, 6'(offset));
                    wait_quiet(1000, "rotation stream");
                    load_watch = 0;

                    // Later responses of the link that left before the held-back one
                    victim.accepted = -1;
                    foreach (load_hits[i])
                        if (load_hits[i].link == l && load_hits[i].bank == victim_bank[pattern])
                            victim = load_hits[i];
                    if (victim.accepted < 0) begin
                        bench_fail($sformatf("rotation: no response of link %0d from bank %0d", l,
                                             victim_bank[pattern]));
                        continue;
                    end
                    passed = 0;
                    foreach (load_hits[i])
                        if (load_hits[i].link == l && load_hits[i].accepted > victim.accepted &&
                            load_hits[i].loaded < victim.loaded)
                            passed++;
                    if (passed > worst)
                        worst = passed;
                    if (passed > 7)
                        bench_fail($sformatf("rotation: link %0d response from bank %0d passed by %0d later responses of banks %0d and %0d",
                                             l, victim_bank[pattern], passed, flow_banks[pattern][0],
                                             flow_banks[pattern][1]));
                end
            end
        end
        $display("note: rotation: a held-back response was passed by at most %0d later responses of its link",
                 worst);
    endtask

    // ========================================================================
    // Second entries past a waiting first entry. In bank b a hit of link m
    // waits at the set interlock behind four hits of link n to its set,
    // while m streams hits into the next two banks, so the held hit reaches
    // m's arbiter beside the stream and can wait there. A hit of link l to
    // another set of b follows it into the buffer as the second entry. Link
    // l has nothing else outstanding, so its arbiter must take that entry
    // while m's first entry waits, and l's word then loads its xreq register
    // no later than m's. Two delays of the held hit, one cycle apart, put
    // it in both phases of the stream's rotation, and for every link and
    // bank one of them must show the pass.
    // ========================================================================
    task automatic second_entries();
        localparam int DELAYS = 2;
        localparam int CHAIN  = 4;
        localparam int STREAM = 12;
        page_key_t chain_key  [NUM_LINKS][MAX_BANKS];
        page_key_t first_key  [NUM_LINKS][MAX_BANKS];
        page_key_t second_key [NUM_LINKS][MAX_BANKS];
        int        fewest;
        int        most;

        // Three sets of each bank, with a key of every link in each
        for (int b = 0; b < num_banks; b++) begin
            int sets [3];
            foreach (sets[i])
                sets[i] = fresh_set(b);
            for (int l = 0; l < NUM_LINKS; l++) begin
                chain_key[l][b]  = aim(l, b, sets[0]);
                first_key[l][b]  = aim(l, b, sets[1]);
                second_key[l][b] = aim(l, b, sets[2]);
                warm(l, chain_key[l][b]);
                warm(l, first_key[l][b]);
                warm(l, second_key[l][b]);
            end
        end
        wait_quiet(6000, "second entries warm-up");

        fewest = DELAYS;
        most   = 0;
        for (int l = 0; l < NUM_LINKS; l++) begin
            int m;
            int n;
            m = (l + 1) % NUM_LINKS;
            n = (l + 2) % NUM_LINKS;
            for (int b = 0; b < num_banks; b++) begin
                int c;
                int d;
                int passes;
                c      = (b + 1) % num_banks;
                d      = (b + 2) % num_banks;
                passes = 0;
                for (int delay = 0; delay < DELAYS; delay++) begin
                    hit_record_t held;
                    hit_record_t second;
                    load_hits.delete();
                    load_watch = 1;
                    tick(2);

                    // Chain, held hit and stream, second entry
                    for (int i = 0; i < CHAIN; i++)
                        sources[n].push(chain_key[n][b], 1'b0, 1'b0, 6'(i));
                    tick(CHAIN + DELAYS - 1 - delay);
                    sources[m].push(chain_key[m][b], 1'b0, 1'b0, 6'd63);
                    for (int i = 0; i < STREAM; i++)
                        sources[m].push((i % 4 < 2) ? first_key[m][(i % 2 == 0) ? c : d] :
                                                      second_key[m][(i % 2 == 0) ? c : d],
                                        1'b0, 1'b0, 6'(i));
                    tick(1);
                    sources[l].push(first_key[l][b], 1'b0, 1'b0, 6'd62);
                    wait_quiet(1000, "second entries");
                    load_watch = 0;

                    held.accepted   = -1;
                    second.accepted = -1;
                    foreach (load_hits[i]) begin
                        if (load_hits[i].link == m && load_hits[i].bank == b)
                            held = load_hits[i];
                        if (load_hits[i].link == l)
                            second = load_hits[i];
                    end
                    if (held.accepted < 0 || second.accepted <= held.accepted) begin
                        bench_fail($sformatf("second entries: no hit of link %0d in bank %0d after the hit of link %0d",
                                             l, b, m));
                        continue;
                    end
                    if (second.loaded <= held.loaded)
                        passes++;
                end
                if (passes == 0)
                    bench_fail($sformatf("second entries: the hit of link %0d in bank %0d never left ahead of the earlier hit of link %0d in %0d delays",
                                         l, b, m, DELAYS));
                if (passes < fewest)
                    fewest = passes;
                if (passes > most)
                    most = passes;
            end
        end
        $display("note: second entries: every link's hit in every bank passed a waiting hit of another link in %0d to %0d of %0d delays",
                 fewest, most, DELAYS);
    endtask

    // ========================================================================
    // Documented limits, shown from the ports
    // ========================================================================

    // A walk over filled ways with uncorrectable translations finds up to four
    // a set, faster than the bank's one pulse a cycle, and the backlog holds
    // 15. Replays are kept from reading the ways first by holding every link's
    // output credits at a stalled xreq port.
    task automatic error_backlog();
        localparam int SETS = 12;
        page_key_t   keys [SETS][NUM_LINKS];
        logic [31:0] value;
        int          bank;
        int          first_set;
        int          found;
        int          counted;
        int          lost;

        bank = 6 % num_banks;
        do begin
            bit free;
            first_set = int'(rng.below(256 - SETS));
            free      = 1;
            for (int s = 0; s < SETS; s++)
                if (set_claimed.exists(bank * 256 + first_set + s))
                    free = 0;
            if (free)
                break;
        end while (1);
        for (int s = 0; s < SETS; s++)
            claim_set(bank, first_set + s);

        // One miss of every link in every set, answers held
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].np_limit = 16;
            for (int s = 0; s < SETS; s++) begin
                keys[s][l] = aim(l, bank, first_set + s);
                hosts[l].hold_key[make_key(l, keys[s][l])] = 1;
                sources[l].push(keys[s][l], 1'b0, 1'b0, 6'(s));
            end
        end
        for (int l = 0; l < NUM_LINKS; l++)
            for (int s = 0; s < SETS; s++)
                wait_requests(l, make_key(l, keys[s][l]), 1, 2000);

        // Output credits used up by hits that wait at the xreq port
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].ready_percent = 0;
            for (int i = 0; i < LINK_CREDITS + 2; i++)
                sources[l].push(probe_key[l], 1'b0, 1'b0, 6'(i));
        end
        tick(100);

        // Every fill stores a translation with bits 0 and 1 flipped
        for (int s = 0; s < SETS; s++) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                inject(bank, 1'b0, 2);
                hosts[l].release_key(make_key(l, keys[s][l]), cycle);
                tick(40);
            end
        end
        u_reg.read(REG_UNCORRECTABLE, value);
        if (value != 32'(model.expected_uncorrectable))
            bench_fail($sformatf("error backlog: UNCORRECTABLE reads %0d before the walk, expected %0d",
                                 value, model.expected_uncorrectable));

        // The walk clears them all while the replays still wait
        invalidate(0, aim(0, -1, -1), 0, 1'b0);
        tick(1200);
        set_defaults();
        wait_quiet(8000, "error backlog drain");
        tick(40);

        found = SETS * WAYS;
        u_reg.read(REG_UNCORRECTABLE, value);
        counted = int'(value) - model.expected_uncorrectable;
        lost    = found - counted;
        $display("note: error backlog: a walk cleared %0d uncorrectable ways in sets %02h to %02h of bank %0d, UNCORRECTABLE counted %0d, %0d lost",
                 found, first_set, first_set + SETS - 1, bank, counted, lost);
        if (counted > found || counted < 16)
            bench_fail($sformatf("error backlog: %0d of %0d uncorrectable ways counted, expected 16 to %0d",
                                 counted, found, found));
        model.expected_uncorrectable += counted;
        for (int l = 0; l < NUM_LINKS; l++)
            for (int s = 0; s < SETS; s++)
                expect_requests(l, keys[s][l], 2, "error backlog");
        check_counters("error backlog");
    endtask

    // A sent request that a walk of its link overtakes is stale: its
    // completion is discarded and the lookup asks again. The stale owner is
    // put in each of the 16 slot indexes of every bank once, with the other
    // slots of its link in that bank empty, so that the owner's stale flag is
    // read from its own slot and no other. In round r, link l first sends to
    // every bank 4r + l misses that the host answers after 100 cycles, which
    // take the link's lower slots there, then a held miss, which takes slot
    // 4r + l; one walk of the link starts once the others have been answered.
    task automatic stale_every_slot();
        page_key_t victims [NUM_LINKS][$];
        page_key_t fillers [NUM_LINKS][$];
        page_key_t other;
        int        waited;
        int        left;

        for (int round = 0; round < 4; round++) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                hosts[l].overtake  = 1;
                hosts[l].delay_min = 100;
                hosts[l].delay_max = 100;
                fillers[l].delete();
                victims[l].delete();
                for (int b = 0; b < num_banks; b++) begin
                    for (int i = 0; i < 4 * round + l; i++) begin
                        fillers[l].push_back(aim(l, b, 16 * i + l));
                        sources[l].push(fillers[l][$], 1'b0, 1'b0, 6'(i));
                    end
                    victims[l].push_back(aim(l, b, 16 * (4 * round + l) + l));
                    hosts[l].hold_key[make_key(l, victims[l][$])] = 1;
                    sources[l].push(victims[l][$], 1'b0, 1'b0, 6'(4 * round + l));
                end
            end
            foreach (victims[l, b])
                wait_requests(l, make_key(l, victims[l][b]), 1, 2000);
            waited = 0;
            do begin
                left = 0;
                foreach (fillers[l, i])
                    left += model.outstanding_of(make_key(l, fillers[l][i]));
                if (left > 0) begin
                    tick(1);
                    waited++;
                end
            end while (left > 0 && waited < 6000);
            if (left > 0)
                bench_fail($sformatf("stale in every slot: round %0d, %0d lookups of the lower slots not answered", round, left));
            for (int l = 0; l < NUM_LINKS; l++) begin
                other      = aim(l, -1, -1);
                other.func = victims[l][0].func ^ 8'h01;
                invalidate(l, other, 0, 1'b0);
            end
            for (int l = 0; l < NUM_LINKS; l++)
                wait_invals(l, 4000, "stale in every slot");
            foreach (victims[l, b])
                hosts[l].release_key(make_key(l, victims[l][b]), cycle);
            foreach (victims[l, b])
                wait_requests(l, make_key(l, victims[l][b]), 2, 2000);
            waited = 0;
            do begin
                left = 0;
                foreach (victims[l, b])
                    left += model.outstanding_of(make_key(l, victims[l][b]));
                if (left > 0) begin
                    tick(1);
                    waited++;
                end
            end while (left > 0 && waited < 4000);
            foreach (victims[l, b]) begin
                if (model.outstanding_of(make_key(l, victims[l][b])) > 0)
                    bench_fail($sformatf("stale in every slot: round %0d, link %0d, bank %0d not answered", round, l, b));
                expect_requests(l, victims[l][b], 2, $sformatf("stale in every slot: round %0d, link %0d, bank %0d", round, l, b));
            end
            set_defaults();
        end
        wait_quiet(2000, "stale in every slot drain");
    endtask

    // A walk marks every sent request of its link stale, whatever its key,
    // so a host that invalidates before each answer keeps a miss waiting
    task automatic stale_progress();
        localparam int ROUNDS = 6;
        page_key_t victim;
        page_key_t bystander;
        key_t      victim_key;
        longint    start;
        longint    bystander_wait;
        int        waited;

        victim     = aim(0, 2 % num_banks, -1);
        victim_key = make_key(0, victim);
        bystander  = aim(1, 2 % num_banks, -1);
        hosts[0].overtake = 1;
        hosts[0].hold_key[victim_key] = 1;
        sources[0].push(victim, 1'b0, 1'b0, 6'd0);
        wait_requests(0, victim_key, 1, 400);
        start = cycle;

        for (int round = 1; round <= ROUNDS; round++) begin
            page_key_t other;
            other      = aim(0, -1, -1);
            other.func = victim.func ^ 8'h01;
            invalidate(0, other, 0, 1'b0);
            if (round == 2) begin
                longint asked;
                asked = cycle;
                sources[1].push(bystander, 1'b0, 1'b0, 6'd0);
                tick(2);
                while (model.pending_count(1) > 0 && cycle - asked < 1000)
                    tick(1);
                bystander_wait = cycle - asked;
                if (model.pending_count(1) > 0)
                    bench_fail("stale progress: a miss of link 1 waits while link 0 is invalidated");
            end
            wait_invals(0, 4000, "stale progress");
            hosts[0].release_key(victim_key, cycle);
            hosts[0].hold_key[victim_key] = 1;
            wait_requests(0, victim_key, round + 1, 1000);
            if (model.outstanding_of(victim_key) != 1)
                bench_fail($sformatf("stale progress: the lookup was answered in round %0d", round));
        end

        // The next answer is not overtaken
        hosts[0].release_key(victim_key, cycle);
        waited = 0;
        while (model.outstanding_of(victim_key) > 0 && waited < 1000) begin
            tick(1);
            waited++;
        end
        if (model.outstanding_of(victim_key) > 0)
            bench_fail("stale progress: the lookup is not answered after the invalidations stopped");
        expect_requests(0, victim, ROUNDS + 1, "stale progress");
        $display("note: stale progress: %0d invalidations of other functions made link 0 ask %0d times for one key, whose lookup waited %0d cycles; a link 1 miss took %0d cycles meanwhile",
                 ROUNDS, hosts[0].requests_for(victim_key), cycle - start, bystander_wait);
        set_defaults();
        wait_quiet(2000, "stale progress drain");
    endtask

    // INJECT flips stored bit 0, or bits 0 and 1, of a translation and nothing
    // else, so these are the only error patterns that reach the decoder
    task automatic injection_reach();
        int          bank;
        logic [31:0] value;
        longint      corrected_before;
        longint      lost_before;
        int          corrected [4];
        int          lost [4];

        bank = 0;
        for (int field = 0; field < 5; field++) begin
            page_key_t key;
            key = aim(0, bank, -1);
            corrected_before = model.expected_corrected;
            lost_before      = model.expected_uncorrectable;

            // Field 4 stands for the unused bits 3 and 31 to 8
            if (field < 4) begin
                inject(bank, 1'b0, field);
            end else begin
                value = {24'hFF_FFFF, 4'(bank), 1'b1, 2'd0, 1'b0};
                u_reg.write(REG_INJECT, value);
                u_reg.expect_value(REG_INJECT, 32'hFFFF_FFFF, value & 32'h0000_00F7, "INJECT unused bits");
                tick(60);
            end
            sources[0].push(key, 1'b0, 1'b0, 6'd0);
            wait_quiet(1000, "injection reach fill");
            sources[0].push(key, 1'b0, 1'b0, 6'd1);
            wait_quiet(1000, "injection reach hit");
            case (field)
                1: begin
                    model.expected_corrected += 2;
                    expect_requests(0, key, 1, "injection reach, field 1");
                end
                2: begin
                    model.expected_uncorrectable += 1;
                    expect_requests(0, key, 2, "injection reach, field 2");
                end
                default: expect_requests(0, key, 1, "injection reach, nothing armed");
            endcase
            check_counters($sformatf("injection reach, field %0d", field));
            if (field < 4) begin
                corrected[field] = int'(model.expected_corrected - corrected_before);
                lost[field]      = int'(model.expected_uncorrectable - lost_before);
            end
        end
        $display("note: injection reach: translation field 0 to 3 gives %0d/%0d %0d/%0d %0d/%0d %0d/%0d corrected/uncorrectable reads, unused bits none; only stored bit 0 (single) and bits 0 and 1 (double) of the 54 are ever flipped",
                 corrected[0], lost[0], corrected[1], lost[1], corrected[2], lost[2], corrected[3], lost[3]);
    endtask

    // ========================================================================
    // Credit loops at full rate
    // ========================================================================
    localparam real CPL_RATE_MIN   = 0.79;
    localparam real FILL_RATE_MIN  = 0.49;
    localparam int  ATS_LOOP       = 6;

    bit        loop_watch = 0;
    longint    cpl_seen   [NUM_LINKS];
    longint    ats_cycles [NUM_LINKS][$];
    int        ats_banks  [NUM_LINKS][$];

    // Transfers at the west ports
    always @(posedge clk) begin
        if (loop_watch) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                ats_request_t request;
                request = atsreq_data[l*72 +: 72];
                if (atscpl_valid[l])
                    cpl_seen[l]++;
                if (atsreq_valid[l] && request.kind == 1'b0) begin
                    ats_cycles[l].push_back(cycle);
                    ats_banks[l].push_back(key_bank({2'(l), request.func, request.pasid_valid,
                                                     request.pasid, request.priv, request.page},
                                                    num_banks));
                end
            end
        end
    end

    // Completions that no request asked for, each dropped in its bank
    task automatic cpl_burst(input int link, input int bank, input int count);
        for (int i = 0; i < count; i++)
            hosts[link].send_unsolicited(aim(link, bank < 0 ? i % num_banks : bank, -1), cycle);
    endtask

    // Completions sent in a window of the given links, whose hosts must still
    // have more to send at its end. The rest are never sent.
    task automatic cpl_window(input bit links [NUM_LINKS], input int window, output longint sent);
        tick(40);
        cpl_seen   = '{default: 0};
        loop_watch = 1;
        tick(window);
        loop_watch = 0;
        sent = 0;
        for (int l = 0; l < NUM_LINKS; l++) begin
            if (!links[l])
                continue;
            sent += cpl_seen[l];
            if (hosts[l].queue.size() == 0)
                bench_fail($sformatf("link %0d sent every completion before the window ended", l));
            hosts[l].queue.delete();
        end
    endtask

    // One link sends a completion for every inbound credit it holds, keys
    // spread over every bank
    task automatic cpl_rate();
        int     link   = 1;
        int     window = 500;
        bit     links [NUM_LINKS];
        longint sent;
        real    measured;

        wait_quiet(2000, "inbound loop start");
        hosts[link].registered_credit = 1;
        links       = '{default: 0};
        links[link] = 1;
        cpl_burst(link, -1, 560);
        cpl_window(links, window, sent);
        measured = rate(sent, window);
        $display("note: inbound loop: link %0d delivered %0d completions in %0d cycles, %0.3f a cycle",
                 link, sent, window, measured);
        if (measured < CPL_RATE_MIN)
            bench_fail($sformatf("inbound loop: link %0d delivered %0.3f completions a cycle with four credits, expected at least %0.2f",
                                 link, measured, CPL_RATE_MIN));
        wait_quiet(2000, "inbound loop drain");
        hosts[link].registered_credit = 0;
    endtask

    // Completions of one link, then of all four, all to one bank
    task automatic fill_rate();
        int     bank   = 3 % num_banks;
        int     window = 400;
        bit     links [NUM_LINKS];
        longint sent;
        real    measured;

        wait_quiet(2000, "fill loop start");
        for (int phase = 0; phase < 2; phase++) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                links[l] = (phase == 1 || l == 0);
                hosts[l].registered_credit = links[l];
                if (links[l])
                    cpl_burst(l, bank, phase == 0 ? 260 : 120);
            end
            cpl_window(links, window, sent);
            measured = rate(sent, window);
            $display("note: fill loop: %0d completions to bank %0d from %0s in %0d cycles, %0.3f a cycle",
                     sent, bank, phase == 0 ? "one link" : "four links", window, measured);
            if (measured < FILL_RATE_MIN)
                bench_fail($sformatf("fill loop: bank %0d took %0.3f fills a cycle from %0s, expected at least %0.2f",
                                     bank, measured, phase == 0 ? "one link" : "four links", FILL_RATE_MIN));
            wait_quiet(2000, "fill loop drain");
        end
        for (int l = 0; l < NUM_LINKS; l++)
            hosts[l].registered_credit = 0;
    endtask

    // Twelve misses of each link in each bank at once, answers held. A
    // request may wait one cycle for each other stream that shares its bank
    // output or its link's atsreq port.
    task automatic ats_streams(input int links [$], input int banks [$]);
        localparam int MISSES = 12;
        int streams;
        int expected;
        int seen;
        int waited;

        streams  = links.size() * banks.size();
        expected = MISSES * streams;
        foreach (links[i]) begin
            hosts[links[i]].np_limit = 60;
            hosts[links[i]].hold_all = 1;
            ats_cycles[links[i]].delete();
            ats_banks[links[i]].delete();
        end
        tick(70);
        loop_watch = 1;
        for (int m = 0; m < MISSES; m++)
            foreach (banks[k])
                foreach (links[i])
                    sources[links[i]].push(aim(links[i], banks[k], fresh_set(banks[k])), 1'b0, 1'b0, 6'(m));
        waited = 0;
        do begin
            tick(1);
            waited++;
            seen = 0;
            foreach (links[i])
                seen += ats_cycles[links[i]].size();
        end while (seen < expected && waited < 2000);
        loop_watch = 0;
        if (seen != expected)
            bench_fail($sformatf("ATS requests: %0d of %0d sent in %0d cycles", seen, expected, waited));

        foreach (links[i]) begin
            foreach (banks[k]) begin
                longint first;
                longint last;
                int     count;
                int     widest;
                first  = -1;
                last   = -1;
                count  = 0;
                widest = 0;
                foreach (ats_cycles[links[i]][j]) begin
                    if (ats_banks[links[i]][j] != banks[k])
                        continue;
                    if (last >= 0 && int'(ats_cycles[links[i]][j] - last) > widest)
                        widest = int'(ats_cycles[links[i]][j] - last);
                    if (first < 0)
                        first = ats_cycles[links[i]][j];
                    last = ats_cycles[links[i]][j];
                    count++;
                end
                $display("note: ATS requests of link %0d to bank %0d among %0d streams: %0d sent, %0.1f cycles apart on average, at most %0d",
                         links[i], banks[k], streams, count,
                         count > 1 ? real'(last - first) / real'(count - 1) : 0.0, widest);
                if (widest > ATS_LOOP + streams - 1)
                    bench_fail($sformatf("ATS requests of link %0d to bank %0d among %0d streams came up to %0d cycles apart, expected at most %0d",
                                         links[i], banks[k], streams, widest, ATS_LOOP + streams - 1));
            end
        end

        foreach (links[i])
            hosts[links[i]].release_all(cycle);
        wait_quiet(4000, "ATS request streams drain");
        set_defaults();
    endtask

    task automatic ats_spacing();
        wait_quiet(2000, "ATS request streams start");
        ats_streams('{0}, '{2 % num_banks});
        ats_streams('{1, 2}, '{5 % num_banks});
        ats_streams('{3}, '{1, 2, 3, 4});
    endtask

    // ========================================================================
    // Six banks: the sustained workload with pages drawn freely
    // ========================================================================
    localparam real SIX_BANK_HITS = 3.3;

    task automatic six_banks();
        if (num_banks != 6) begin
            bench_fail($sformatf("six-bank workload on a build with %0d banks", num_banks));
            return;
        end
        warm_capped = 0;
        test_workload();
        if (workload_hits < SIX_BANK_HITS)
            bench_fail($sformatf("six banks gave %0.3f hits a cycle, expected at least %0.1f",
                                 workload_hits, SIX_BANK_HITS));
    endtask

    // ========================================================================
    // Lookups of one link parked on a key and behind it. The other links'
    // held misses own three ways of the set, the link's miss on the first key
    // owns the fourth, and two lookups of each of three more keys park behind
    // it, with a second lookup of the first key before or after them. Every
    // lookup waiting on the filled key must take its answer before a miss of
    // the link can take the way, so each key is asked for once.
    // ========================================================================
    task automatic replay_order();
        page_attr_t attr;
        attr      = '0;
        attr.kind = PAGE_MAPPED;
        attr.r    = 1'b1;
        attr.w    = 1'b1;

        for (int order = 0; order < 2; order++) begin
            page_key_t others [NUM_LINKS];
            page_key_t keys [4];
            string     what;
            int        link;
            int        bank;
            int        set;
            int        waited;
            link = (order == 0) ? 0 : NUM_LINKS - 1;
            bank = (2 * order + 1) % num_banks;
            set  = fresh_set(bank);
            what = (order == 0) ? "second lookup of the filled key parked after three other keys"
                                : "second lookup of the filled key parked before three other keys";

            // Three ways owned by the other links
            for (int l = 0; l < NUM_LINKS; l++) begin
                if (l == link)
                    continue;
                others[l] = aim(l, bank, set);
                hosts[l].hold_key[make_key(l, others[l])] = 1;
                sources[l].push(others[l], 1'b0, 1'b0, 6'd0);
            end
            for (int l = 0; l < NUM_LINKS; l++)
                if (l != link)
                    wait_requests(l, make_key(l, others[l]), 1, 400);

            // The fourth way owned by the first key
            for (int i = 0; i < 4; i++) begin
                keys[i] = aim(link, bank, set);
                model.set_page(link, keys[i], attr);
            end
            hosts[link].hold_key[make_key(link, keys[0])] = 1;
            sources[link].push(keys[0], 1'b0, 1'b0, 6'd0);
            wait_requests(link, make_key(link, keys[0]), 1, 400);

            // Parked lookups, one a cycle
            if (order == 1)
                sources[link].push(keys[0], 1'b0, 1'b0, 6'd1);
            for (int i = 1; i < 4; i++)
                for (int j = 0; j < 2; j++)
                    sources[link].push(keys[i], 1'b0, 1'b0, 6'(2 * i + j));
            if (order == 0)
                sources[link].push(keys[0], 1'b0, 1'b0, 6'd1);
            tick(60);
            hosts[link].release_key(make_key(link, keys[0]), cycle);

            // The other links keep their ways until the link has drained
            waited = 0;
            while (model.pending_count(link) > 0 && waited < 3000) begin
                tick(1);
                waited++;
            end
            if (model.pending_count(link) > 0)
                bench_fail($sformatf("replay order, %s: %0d lookups of link %0d still waiting after %0d cycles",
                                     what, model.pending_count(link), link, waited));
            for (int l = 0; l < NUM_LINKS; l++)
                if (l != link)
                    hosts[l].release_key(make_key(l, others[l]), cycle);
            wait_quiet(2000, "replay order");
            $display("note: replay order, %s: link %0d bank %0d set %02h asked %0d %0d %0d %0d times for the four keys",
                     what, link, bank, set, hosts[link].requests_for(make_key(link, keys[0])),
                     hosts[link].requests_for(make_key(link, keys[1])),
                     hosts[link].requests_for(make_key(link, keys[2])),
                     hosts[link].requests_for(make_key(link, keys[3])));
            for (int i = 0; i < 4; i++)
                expect_requests(link, keys[i], 1, $sformatf("replay order, %s, key %0d", what, i + 1));
            for (int i = 0; i < 4; i++)
                model.clear_page(link, keys[i], 2'd0);
        end
        top_readers();
    endtask

    // ========================================================================
    // Every waiting slot from 2 to 15 of every link and bank in turn as the
    // highest reader of a stored way in its set. The owner lies lowest and a
    // lookup of another key of the link lies just below the reader, so a
    // slot that does not hold the way lets that miss take it, and the key is
    // asked for twice. Held requests of the other three links own the other
    // ways of each set and take the link's remaining slots, most of them
    // above the readers. The four keys left in each set must hit afterwards.
    // The layout counts on the bank parking a lookup in the lowest free slot
    // of its link; the checks hold for any slot it takes.
    // ========================================================================
    localparam int READER_ROUNDS = 7;
    localparam int READER_GROUPS = 2;

    task automatic top_readers();
        page_attr_t attr;
        longint     start;
        int         supports;
        attr      = '0;
        attr.kind = PAGE_MAPPED;
        attr.r    = 1'b1;
        attr.w    = 1'b1;
        start     = cycle;
        supports  = (NUM_LINKS - 1) * READER_GROUPS * num_banks;
        set_defaults();

        for (int round = 0; round < READER_ROUNDS; round++) begin
            page_key_t first   [MAX_BANKS][NUM_LINKS][READER_GROUPS];
            page_key_t other   [MAX_BANKS][NUM_LINKS][READER_GROUPS];
            page_key_t support [MAX_BANKS][NUM_LINKS][READER_GROUPS][NUM_LINKS];
            page_key_t layout  [NUM_LINKS][MAX_BANKS][WAIT_SLOTS];
            longint    round_start;
            int        waited;
            int        wrong;
            bit        busy;
            round_start = cycle;

            // A set of its own for each group of each link and bank
            for (int b = 0; b < num_banks; b++)
                for (int l = 0; l < NUM_LINKS; l++)
                    for (int g = 0; g < READER_GROUPS; g++) begin
                        int set;
                        set = fresh_set(b);
                        first[b][l][g] = aim(l, b, set);
                        do
                            other[b][l][g] = aim(l, b, set);
                        while (other[b][l][g] == first[b][l][g]);
                        model.set_page(l, first[b][l][g], attr);
                        model.set_page(l, other[b][l][g], attr);
                        hosts[l].hold_key[make_key(l, first[b][l][g])] = 1;
                        for (int m = 0; m < NUM_LINKS; m++) begin
                            if (m == l)
                                continue;
                            support[b][l][g][m] = aim(m, b, set);
                            model.set_page(m, support[b][l][g][m], attr);
                            hosts[m].hold_key[make_key(m, support[b][l][g][m])] = 1;
                        end
                    end

            // Slots of each link in each bank, lowest first. The highest
            // readers move up one slot a round, and the rest of each group
            // alternates the filled key with the other key.
            for (int b = 0; b < num_banks; b++)
                for (int l = 0; l < NUM_LINKS; l++) begin
                    int top [READER_GROUPS];
                    bit taken [WAIT_SLOTS];
                    int slot;
                    top[0] = 2 + (round + b + l) % READER_ROUNDS;
                    top[1] = top[0] + READER_ROUNDS;
                    taken  = '{default: 0};
                    for (int g = 0; g < READER_GROUPS; g++) begin
                        layout[l][b][top[g]]     = first[b][l][g];
                        layout[l][b][top[g] - 1] = other[b][l][g];
                        taken[top[g]]            = 1;
                        taken[top[g] - 1]        = 1;
                    end

                    // Owners
                    layout[l][b][0] = first[b][l][0];
                    taken[0]        = 1;
                    slot = 1;
                    while (taken[slot])
                        slot++;
                    layout[l][b][slot] = first[b][l][1];
                    taken[slot]        = 1;

                    // Held requests of the other links' sets, from the top down
                    slot = WAIT_SLOTS - 1;
                    for (int m = 0; m < NUM_LINKS; m++)
                        for (int g = 0; g < READER_GROUPS; g++) begin
                            if (m == l)
                                continue;
                            while (taken[slot])
                                slot--;
                            layout[l][b][slot] = support[b][m][g][l];
                            taken[slot]        = 1;
                        end

                    // Readers below the highest one of their set
                    for (int s = 1; s < WAIT_SLOTS; s++) begin
                        int g;
                        if (taken[s])
                            continue;
                        g = (s < top[0]) ? 0 : 1;
                        layout[l][b][s] = (s % 2 == 1) ? first[b][l][g] : other[b][l][g];
                    end
                end

            // Every bank takes the same slot of a link in turn
            for (int l = 0; l < NUM_LINKS; l++)
                for (int s = 0; s < WAIT_SLOTS; s++)
                    for (int b = 0; b < num_banks; b++)
                        sources[l].push(layout[l][b][s], 1'b0, 1'b0, 6'(s));
            waited = 0;
            busy   = 1;
            while (busy && waited < 2000) begin
                tick(1);
                waited++;
                busy = 0;
                for (int l = 0; l < NUM_LINKS; l++)
                    if (!sources[l].idle())
                        busy = 1;
            end
            for (int b = 0; b < num_banks; b++)
                for (int l = 0; l < NUM_LINKS; l++)
                    for (int g = 0; g < READER_GROUPS; g++) begin
                        wait_requests(l, make_key(l, first[b][l][g]), 1, 1000);
                        for (int m = 0; m < NUM_LINKS; m++)
                            if (m != l)
                                wait_requests(m, make_key(m, support[b][l][g][m]), 1, 1000);
                    end
            tick(30);

            // Owners filled, held requests kept
            for (int b = 0; b < num_banks; b++)
                for (int l = 0; l < NUM_LINKS; l++)
                    for (int g = 0; g < READER_GROUPS; g++)
                        hosts[l].release_key(make_key(l, first[b][l][g]), cycle);
            waited = 0;
            busy   = 1;
            while (busy && waited < 4000) begin
                tick(1);
                waited++;
                busy = 0;
                for (int l = 0; l < NUM_LINKS; l++)
                    if (model.pending_count(l) > supports)
                        busy = 1;
            end
            if (busy)
                bench_fail($sformatf("top readers, round %0d: lookups still waiting after %0d cycles, %0d %0d %0d %0d against %0d held requests of each link",
                                     round, waited, model.pending_count(0), model.pending_count(1),
                                     model.pending_count(2), model.pending_count(3), supports));
            for (int b = 0; b < num_banks; b++)
                for (int l = 0; l < NUM_LINKS; l++)
                    for (int g = 0; g < READER_GROUPS; g++)
                        for (int m = 0; m < NUM_LINKS; m++)
                            if (m != l)
                                hosts[m].release_key(make_key(m, support[b][l][g][m]), cycle);
            wait_quiet(4000, "top readers");

            // The other key and the three held requests stay in each set
            for (int b = 0; b < num_banks; b++)
                for (int l = 0; l < NUM_LINKS; l++)
                    for (int g = 0; g < READER_GROUPS; g++) begin
                        sources[l].push(other[b][l][g], 1'b0, 1'b0, 6'd0);
                        for (int m = 0; m < NUM_LINKS; m++)
                            if (m != l)
                                sources[m].push(support[b][l][g][m], 1'b0, 1'b0, 6'd0);
                    end
            wait_quiet(2000, "top readers, keys looked up again");

            // One request for every key
            wrong = 0;
            for (int b = 0; b < num_banks; b++)
                for (int l = 0; l < NUM_LINKS; l++)
                    for (int g = 0; g < READER_GROUPS; g++)
                        for (int k = 0; k < NUM_LINKS + 1; k++) begin
                            page_key_t fields;
                            string     what;
                            int        m;
                            int        asked;
                            m = (k < NUM_LINKS) ? k : l;
                            if (k == l) begin
                                fields = first[b][l][g];
                                what   = "filled key";
                            end else if (k == NUM_LINKS) begin
                                fields = other[b][l][g];
                                what   = "other key";
                            end else begin
                                fields = support[b][l][g][m];
                                what   = "held request";
                            end
                            asked = hosts[m].requests_for(make_key(m, fields));
                            if (asked != 1) begin
                                wrong++;
                                bench_fail($sformatf("top readers, round %0d, bank %0d, set %02h of link %0d: %0d translation requests for the %s of link %0d, expected 1",
                                                     round, b, key_set(make_key(l, first[b][l][g])), l,
                                                     asked, what, m));
                            end
                            model.clear_page(m, fields, 2'd0);
                        end
            $display("note: top readers, round %0d: highest readers of %0d sets, %0d keys asked other than once, %0d cycles",
                     round, num_banks * NUM_LINKS * READER_GROUPS, wrong, cycle - round_start);
        end
        $display("note: top readers: slots 2 to 15 of every link and bank each the highest reader once, %0d cycles",
                 cycle - start);
    endtask

    // ========================================================================
    // A completion for a request that still waits for an np credit answers
    // nothing, because the request has not been sent on atsreq. It is
    // dropped and counted, and the request goes out once credits return.
    // ========================================================================
    task automatic unsent_request();
        for (int round = 0; round < 2; round++) begin
            page_key_t   fields;
            key_t        key;
            bit          used [int];
            logic [15:0] address;
            logic [31:0] dropped_before;
            logic [31:0] value;
            int          link;
            int          bank;
            int          waited;
            link    = 1 + round;
            bank    = (3 + 2 * round) % num_banks;
            address = REG_DROPPED + 16'(4 * link);
            fields  = aim(link, bank, -1);
            key     = make_key(link, fields);

            // Request credits used up by misses in other banks, each in a set
            // of its own so that every one is asked for
            hosts[link].np_limit = 0;
            tick(4);
            for (int i = 0; i < hosts[link].np_held; i++) begin
                page_key_t filler;
                int        index;
                do begin
                    filler = aim(link, -1, -1);
                    index  = key_bank(make_key(link, filler), num_banks) * 256 +
                             int'(key_set(make_key(link, filler)));
                end while (index / 256 == bank || used.exists(index));
                used[index] = 1;
                sources[link].push(filler, 1'b0, 1'b0, 6'(i));
            end
            waited = 0;
            while ((hosts[link].np_held != 0 || !sources[link].idle()) && waited < 2000) begin
                tick(1);
                waited++;
            end
            if (hosts[link].np_held != 0)
                bench_fail($sformatf("unsent request: link %0d holds %0d request credits after %0d cycles",
                                     link, hosts[link].np_held, waited));

            // The miss waits for a credit
            u_reg.read(address, dropped_before);
            sources[link].push(fields, 1'b0, 1'b0, 6'd0);
            tick(60);
            if (hosts[link].requests_for(key) != 0)
                bench_fail($sformatf("unsent request: link %0d asked for %s with no np credit",
                                     link, key_text(key)));

            // The controller answers the request that it never saw
            hosts[link].send_unsolicited(fields, cycle);
            tick(100);
            u_reg.read(address, value);
            $display("note: unsent request, link %0d: DROPPED rose by %0d, %0d lookups of the key waiting",
                     link, value - dropped_before, model.outstanding_of(key));
            if (model.outstanding_of(key) != 1)
                bench_fail($sformatf("unsent request: the lookup of %s was answered by a completion for a request not sent on atsreq",
                                     key_text(key)));
            if (value != dropped_before + 1)
                bench_fail($sformatf("unsent request: DROPPED of link %0d rose by %0d for a completion with no request sent, expected 1",
                                     link, value - dropped_before));

            // Credits again: the request goes out and its answer is used
            set_defaults();
            wait_quiet(3000, "unsent request");
            expect_requests(link, fields, 1, "unsent request, after credits returned");
            u_reg.read(address, value);
            if (value != dropped_before + 1)
                bench_fail($sformatf("unsent request: DROPPED of link %0d rose by %0d once the request was answered, expected 1",
                                     link, value - dropped_before));
        end
    endtask

    // ========================================================================
    // Unsent owners of every link in every bank. In each round every link
    // works in a bank of its own, and over the rounds each link meets each
    // bank once. From the first cycle of a round each link offers a lookup
    // in every cycle, each a new key of its bank in a set that none of its
    // unanswered lookups uses, so every lookup misses and becomes the owner
    // of its set. The hosts grant np credits freely and answer each request
    // 20 cycles after it leaves. Every lookup must be asked within
    // OWNER_BOUND cycles of its acceptance and after every lookup of its link
    // accepted before it, and must be answered. +owner_load sets the cycles
    // of load in each round.
    // ========================================================================
    // The bound runs from the acceptance at the east port to the request on
    // atsreq, because the ports do not show when a lookup takes its slot, so
    // it also covers the wait for a slot credit in the ingress queue. The
    // link's lookups reach the bank in order and each becomes an owner there,
    // so only requests of older lookups leave ahead of it, one each. At its
    // acceptance at most 20 of those are unasked, in the link's 16 slots of
    // the bank and the 4 ingress queue entries. They leave one every 6
    // cycles, or 7 when a fill or replay holds the waiting-file read port. A
    // slot is free again less than 50 cycles after its request, well within
    // the 90 cycles that 16 requests take, so the requests never pause while
    // older lookups wait. A miss without contention is on atsreq 16 cycles
    // after its acceptance. The bound is 16 + 20 x 7 = 156 cycles. Each bank
    // serves one link in a round, so the links do not share a builder.
    localparam int OWNER_LOAD  = 150;
    localparam int OWNER_DRAIN = 3000;
    localparam int OWNER_BOUND = 156;

    bit     owner_watch     = 0;
    int     owner_repeated  [NUM_LINKS];
    int     owner_ask_count [NUM_LINKS];
    longint owner_accepted  [key_t];
    longint owner_asked     [key_t];
    bit     owner_used      [key_t];

    // Acceptances and requests of every link
    always @(posedge clk) begin
        if (owner_watch) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                lookup_t      lookup;
                ats_request_t request;
                key_t         key;
                lookup  = lkup_data[l*90 +: 90];
                request = atsreq_data[l*72 +: 72];
                if (lkup_valid[l] && lkup_ready[l])
                    owner_accepted[lookup_key(l, lookup)] = cycle;
                if (atsreq_valid[l] && request.kind == 1'b0) begin
                    key = {2'(l), request.func, request.pasid_valid, request.pasid, request.priv,
                           request.page};
                    if (owner_asked.exists(key)) begin
                        owner_repeated[l]++;
                    end else begin
                        owner_asked[key] = cycle;
                        owner_ask_count[l]++;
                    end
                end
            end
        end
    end

    // A new key of the bank in a set that no unanswered or queued lookup of
    // the link uses
    task automatic owner_offer(input int link, input int bank, input page_attr_t attr,
                               output page_key_t fields, output logic [15:0] tag);
        bit          busy [256];
        logic [15:0] pending_tag;
        key_t        key;
        int          set;
        busy = '{default: 0};
        if (model.pending[link].first(pending_tag)) begin
            do
                busy[key_set(lookup_key(link, model.pending[link][pending_tag].lookup))] = 1;
            while (model.pending[link].next(pending_tag));
        end
        if (sources[link].offering)
            busy[key_set(lookup_key(link, sources[link].current))] = 1;
        foreach (sources[link].queue[i])
            busy[key_set(lookup_key(link, sources[link].queue[i]))] = 1;

        do
            set = int'(rng.below(256));
        while (busy[set]);
        do begin
            fields = aim(link, bank, set);
            key    = make_key(link, fields);
        end while (owner_used.exists(key) || hosts[link].requests_for(key) > 0);
        owner_used[key] = 1;
        model.set_page(link, fields, attr);
        sources[link].push(fields, 1'b0, 1'b0, 6'(rng.below(64)));
        tag = sources[link].queue[$].tag;
    endtask

    // Waits and order of one link, in order of acceptance. Without a bound
    // only the order is judged.
    task automatic owner_judge(input int link, input int bank, input int load, input bit bounded,
                               input page_key_t keys [$], input logic [15:0] tags [$],
                               output int worst);
        longint later_asked;
        longint total;
        int     first;
        int     over;
        int     passed;
        int     asked;
        int     unasked;
        int     unanswered;
        worst       = 0;
        first       = -1;
        over        = 0;
        passed      = 0;
        unasked     = 0;
        unanswered  = 0;
        total       = 0;
        later_asked = -1;
        for (int i = keys.size() - 1; i >= 0; i--) begin
            key_t key;
            int   wait_cycles;
            key = make_key(link, keys[i]);
            if (model.is_pending(link, tags[i]))
                unanswered++;
            if (!owner_accepted.exists(key) || !owner_asked.exists(key)) begin
                unasked++;
                continue;
            end

            if (later_asked >= 0 && owner_asked[key] > later_asked)
                passed++;
            if (later_asked < 0 || owner_asked[key] < later_asked)
                later_asked = owner_asked[key];

            wait_cycles = int'(owner_asked[key] - owner_accepted[key]);
            first       = wait_cycles;
            total      += wait_cycles;
            if (wait_cycles > worst)
                worst = wait_cycles;
            if (bounded && wait_cycles > OWNER_BOUND) begin
                over++;
                if (over <= 4)
                    bench_fail($sformatf("unsent owners: lookup %0d of link %0d in bank %0d (set %02h) was asked %0d cycles after its acceptance, expected within %0d",
                                         i, link, bank, key_set(key), wait_cycles, OWNER_BOUND));
            end
        end
        asked = keys.size() - unasked;
        if (bounded)
            $display("note: unsent owners, link %0d bank %0d: %0d lookups in %0d cycles of load, waits first %0d mean %0.1f worst %0d, %0d over %0d, %0d passed by a later lookup, %0d asked twice",
                     link, bank, keys.size(), load, first, real'(total) / real'(asked > 0 ? asked : 1), worst,
                     over, OWNER_BOUND, passed, owner_repeated[link]);
        if (over > 0)
            bench_fail($sformatf("unsent owners: %0d of %0d lookups of link %0d in bank %0d asked later than %0d cycles after acceptance, at worst %0d",
                                 over, keys.size(), link, bank, OWNER_BOUND, worst));
        if (passed > 0)
            bench_fail($sformatf("unsent owners: %0d of %0d lookups of link %0d in bank %0d asked after a lookup accepted later",
                                 passed, keys.size(), link, bank));
        if (unasked > 0)
            bench_fail($sformatf("unsent owners: %0d of %0d lookups of link %0d in bank %0d never asked for",
                                 unasked, keys.size(), link, bank));
        if (unanswered > 0)
            bench_fail($sformatf("unsent owners: %0d of %0d lookups of link %0d in bank %0d never answered",
                                 unanswered, keys.size(), link, bank));
    endtask

    task automatic owner_round(input int banks [NUM_LINKS], input int load, output int worst [NUM_LINKS]);
        page_attr_t  attr;
        page_key_t   keys [NUM_LINKS][$];
        logic [15:0] tags [NUM_LINKS][$];
        longint      start;
        int          waited;
        bit          busy;
        attr = '{kind: PAGE_MAPPED, size: 2'd0, r: 1'b1, w: 1'b1, x: 1'b1, default: 1'b0};

        wait_quiet(2000, "unsent owners start");
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].np_limit  = 60;
            hosts[l].delay_min = 20;
            hosts[l].delay_max = 20;
        end
        owner_accepted.delete();
        owner_asked.delete();
        owner_repeated = '{default: 0};
        owner_watch    = 1;
        @(negedge clk);

        // One lookup offered in every cycle on every link. Two stay queued,
        // so that no source waits for this loop.
        start = cycle;
        while (cycle - start < load) begin
            for (int l = 0; l < NUM_LINKS; l++) begin
                while (sources[l].queue.size() < 2) begin
                    page_key_t   fields;
                    logic [15:0] tag;
                    owner_offer(l, banks[l], attr, fields, tag);
                    keys[l].push_back(fields);
                    tags[l].push_back(tag);
                end
            end
            @(negedge clk);
        end

        // Queued lookups offered, then every lookup answered
        waited = 0;
        busy   = 1;
        while (busy && waited < OWNER_DRAIN) begin
            @(negedge clk);
            waited++;
            busy = 0;
            for (int l = 0; l < NUM_LINKS; l++)
                if (!sources[l].idle() || model.pending_count(l) > 0)
                    busy = 1;
        end
        owner_watch = 0;

        for (int l = 0; l < NUM_LINKS; l++)
            owner_judge(l, banks[l], load, 1'b1, keys[l], tags[l], worst[l]);

        set_defaults();
        wait_quiet(3000, "unsent owners");
        for (int l = 0; l < NUM_LINKS; l++)
            foreach (keys[l][i])
                model.clear_page(l, keys[l][i], 2'd0);
    endtask

    // ========================================================================
    // Arrival orders of the slots. Every link takes all 16 of its slots in
    // every bank with its np credits withheld, so that its owners there are
    // unsent and are asked in their arrival order once the credits come.
    // Their completions are then held, and released one slot position at a
    // time in all banks. A new miss follows each release and takes the slot
    // that it freed, the only free one, and waits unsent until the next
    // credits. Each round of 16 releases gives the next order below, and its
    // requests ask the owners in that order, so in every bank and link each
    // slot is asked once directly before every other slot while both wait.
    // A completion that frees its slot late can swap two neighbours of an
    // order, so a run may miss a few of these pairs. Orders 0 to 7 are the
    // zigzag paths k, k+1, k-1, k+2, ... (mod 16), which split the complete
    // graph on the 16 slots, and orders 8 to 15 the same paths reversed.
    // ========================================================================
    // A lookup takes the lowest free slot of its link, which is the RTL's
    // choice where the specification leaves it free. Under another choice
    // the orders are less varied, and the order check still holds.
    localparam int ORDER_COUNT = 16;
    localparam int ORDER_GAP   = 18;

    function automatic int zigzag_slot(int order, int position);
        int start;
        int step;
        int slot;
        start = order % 8;
        step  = (order < 8) ? position : WAIT_SLOTS - 1 - position;
        slot  = (step % 2 == 1) ? start + (step + 1) / 2 : start - step / 2;
        return (slot + WAIT_SLOTS) % WAIT_SLOTS;
    endfunction

    // Credits for exactly the owners that wait, once every one of them has
    // taken its slot, then all of them on atsreq
    task automatic owner_asked_all(input int link, input page_key_t owners [MAX_BANKS][WAIT_SLOTS],
                                   input string what);
        int target;
        int unasked;
        int waited;
        while (!sources[link].idle())
            tick(1);
        tick(8);
        unasked = 0;
        for (int b = 0; b < num_banks; b++)
            foreach (owners[b][i])
                if (!owner_asked.exists(make_key(link, owners[b][i])))
                    unasked++;
        target = owner_ask_count[link] + unasked;
        hosts[link].np_limit  = 60;
        hosts[link].np_budget = (unasked > hosts[link].np_held) ? unasked - hosts[link].np_held : 0;
        waited = 0;
        while (owner_ask_count[link] < target && waited < 3000) begin
            tick(1);
            waited++;
        end
        unasked = target - owner_ask_count[link];
        if (unasked > 0)
            bench_fail($sformatf("slot orders, link %0d, %s: %0d owners not asked after %0d cycles",
                                 link, what, unasked, waited));
    endtask

    task automatic owner_orders_link(input int link);
        page_attr_t  attr;
        page_key_t   slot_fields [MAX_BANKS][WAIT_SLOTS];
        page_key_t   keys [MAX_BANKS][$];
        logic [15:0] tags [MAX_BANKS][$];
        page_key_t   fields;
        logic [15:0] tag;
        longint      left_at [MAX_BANKS];
        int          worst;
        int          waited;
        attr    = '{kind: PAGE_MAPPED, size: 2'd0, r: 1'b1, w: 1'b1, x: 1'b1, default: 1'b0};
        left_at = '{default: 0};

        // Every slot in every bank, in slot order. The links start apart, so
        // that some release while others are asked.
        tick(link * 50);
        hosts[link].np_budget = 0;
        hosts[link].hold_all  = 1;
        for (int i = 0; i < WAIT_SLOTS; i++)
            for (int b = 0; b < num_banks; b++) begin
                owner_offer(link, b, attr, fields, tag);
                slot_fields[b][i] = fields;
                keys[b].push_back(fields);
                tags[b].push_back(tag);
            end
        owner_asked_all(link, slot_fields, "slot order");

        // A completion of a bank goes ORDER_GAP cycles after the one before
        // it, so that the miss that follows the first has taken its slot
        // before the second frees another. Each miss is offered as its
        // completion leaves, so that the misses queue in the order of the
        // freed slots.
        for (int order = 0; order < ORDER_COUNT; order++) begin
            int position [MAX_BANKS];
            bit released [MAX_BANKS];
            int left;
            position = '{default: 0};
            released = '{default: 0};
            left     = num_banks;
            waited   = 0;
            while (left > 0 && waited < 2000) begin
                for (int b = 0; b < num_banks; b++)
                    if (position[b] < WAIT_SLOTS && !released[b] && cycle >= left_at[b] + ORDER_GAP) begin
                        hosts[link].release_key(make_key(link, slot_fields[b][zigzag_slot(order, position[b])]), cycle);
                        released[b] = 1;
                    end
                tick(1);
                waited++;
                for (int b = 0; b < num_banks; b++) begin
                    int slot;
                    if (!released[b])
                        continue;
                    slot = zigzag_slot(order, position[b]);
                    if (hosts[link].cpl_left.exists(make_key(link, slot_fields[b][slot]))) begin
                        owner_offer(link, b, attr, fields, tag);
                        slot_fields[b][slot] = fields;
                        keys[b].push_back(fields);
                        tags[b].push_back(tag);
                        left_at[b]  = cycle;
                        released[b] = 0;
                        position[b]++;
                        if (position[b] == WAIT_SLOTS)
                            left--;
                    end
                end
            end
            if (left > 0) begin
                bench_fail($sformatf("slot orders, link %0d, order %0d: %0d banks not through after %0d cycles",
                                     link, order, left, waited));
                return;
            end
            owner_asked_all(link, slot_fields, $sformatf("order %0d", order));
        end

        // Every owner answered, then the order in each bank
        hosts[link].np_budget = -1;
        hosts[link].release_all(cycle);
        waited = 0;
        while (model.pending_count(link) > 0 && waited < OWNER_DRAIN) begin
            tick(1);
            waited++;
        end
        for (int b = 0; b < num_banks; b++)
            owner_judge(link, b, 0, 1'b0, keys[b], tags[b], worst);
        for (int b = 0; b < num_banks; b++)
            foreach (keys[b][i])
                model.clear_page(link, keys[b][i], 2'd0);
    endtask

    task automatic owner_orders();
        longint start;
        wait_quiet(2000, "slot orders start");
        owner_accepted.delete();
        owner_asked.delete();
        owner_repeated  = '{default: 0};
        owner_ask_count = '{default: 0};
        owner_watch     = 1;
        start           = cycle;
        fork
            owner_orders_link(0);
            owner_orders_link(1);
            owner_orders_link(2);
            owner_orders_link(3);
        join
        owner_watch = 0;
        set_defaults();
        wait_quiet(3000, "slot orders");
        $display("note: unsent owners: %0d arrival orders of the 16 slots of every link in every bank asked in order, %0d cycles",
                 ORDER_COUNT + 1, cycle - start);
    endtask

    task automatic unsent_owner_order();
        int load;
        int worst;
        int worst_link;
        int worst_bank;
        load       = OWNER_LOAD;
        worst      = -1;
        worst_link = 0;
        worst_bank = 0;
        void'($value$plusargs("owner_load=%d", load));
        for (int round = 0; round < num_banks; round++) begin
            int banks [NUM_LINKS];
            int waits [NUM_LINKS];
            for (int l = 0; l < NUM_LINKS; l++)
                banks[l] = (round + l) % num_banks;
            owner_round(banks, load, waits);
            for (int l = 0; l < NUM_LINKS; l++)
                if (waits[l] > worst) begin
                    worst      = waits[l];
                    worst_link = l;
                    worst_bank = banks[l];
                end
        end
        $display("note: unsent owners: every link in each of %0d banks, worst wait %0d cycles from acceptance to request, link %0d in bank %0d (bound %0d)",
                 num_banks, worst, worst_link, worst_bank, OWNER_BOUND);
    endtask

    // ========================================================================
    // Two INJECT commands written while the first cannot enter its bank's
    // fill queue: a walk holds the head of every queue with a completion
    // waiting behind it in the first bank, or the banks are clearing their
    // tags after a core reset. Both commands must be armed. The first names
    // the tag error in bank b1, the second one translation bit in bank b2,
    // another bank or b1 again. During the tag clear the order is also
    // reversed, and the tag error is then written with translation field 3,
    // which names no translation error and so leaves the first command's bit
    // armed. Last, a single write names both errors in b1.
    // ========================================================================
    task automatic inject_pair_misses(input int tag_bank, input int translation_bank,
                                      input logic [31:0] parity_before,
                                      input logic [31:0] corrected_before, input string what);
        logic [31:0] parity;
        logic [31:0] corrected;
        sources[1].push(aim(1, tag_bank, fresh_set(tag_bank)), 1'b0, 1'b0, 6'd0);
        wait_quiet(2000, what);
        sources[1].push(aim(1, translation_bank, fresh_set(translation_bank)), 1'b0, 1'b0, 6'd1);
        wait_quiet(2000, what);
        tick(40);
        u_reg.read(REG_PARITY, parity);
        u_reg.read(REG_CORRECTED, corrected);
        $display("note: inject pair, %s, banks %0d and %0d: PARITY +%0d CORRECTED +%0d",
                 what, tag_bank, translation_bank, parity - parity_before, corrected - corrected_before);
        if (parity != parity_before + 1 || corrected != corrected_before + 1)
            bench_fail($sformatf("inject pair, %s: PARITY +%0d and CORRECTED +%0d after a miss in banks %0d and %0d, expected +1 and +1",
                                 what, parity - parity_before, corrected - corrected_before,
                                 tag_bank, translation_bank));
        model.expected_parity    = int'(parity_before) + 1;
        model.expected_corrected = int'(corrected_before) + 1;
    endtask

    task automatic inject_pair();
        logic [31:0] value;
        logic [31:0] parity_before;
        logic [31:0] corrected_before;
        int          tag_bank;
        int          translation_bank;
        tag_bank = 5 % num_banks;

        // Behind a walk
        for (int pairing = 0; pairing < 2; pairing++) begin
            page_key_t waiting;
            translation_bank = (pairing == 0) ? (tag_bank + 2) % num_banks : tag_bank;
            waiting = aim(1, tag_bank, fresh_set(tag_bank));
            hosts[1].hold_key[make_key(1, waiting)] = 1;
            sources[1].push(waiting, 1'b0, 1'b0, 6'd0);
            wait_requests(1, make_key(1, waiting), 1, 400);
            u_reg.read(REG_PARITY, parity_before);
            u_reg.read(REG_CORRECTED, corrected_before);
            invalidate(0, aim(0, -1, -1), 0, 1'b0);
            tick(20);
            hosts[1].release_key(make_key(1, waiting), cycle);
            tick(30);
            u_reg.write(REG_INJECT, {24'h0, 4'(tag_bank), 1'b0, 2'd0, 1'b1});
            u_reg.write(REG_INJECT, {24'h0, 4'(translation_bank), 1'b0, 2'd1, 1'b0});
            if (model.outstanding_of(make_key(1, waiting)) != 1 || model.invals_live(0) == 0)
                bench_fail("inject pair: the walk ended before both INJECT writes");
            wait_invals(0, 4000, "inject pair walk");
            wait_quiet(2000, "inject pair walk");
            inject_pair_misses(tag_bank, translation_bank, parity_before, corrected_before,
                               (pairing == 0) ? "during a walk, two banks" : "during a walk, one bank");
        end

        // During the tag clear after a core reset
        for (int pairing = 0; pairing < 3; pairing++) begin
            translation_bank = (pairing == 0) ? (tag_bank + 2) % num_banks : tag_bank;
            assert_resets(1'b1, 1'b0);
            model.expected_dropped       = '{default: 0};
            model.expected_corrected     = 0;
            model.expected_uncorrectable = 0;
            model.expected_parity        = 0;
            if (pairing < 2) begin
                u_reg.write(REG_INJECT, {24'h0, 4'(tag_bank), 1'b0, 2'd0, 1'b1});
                u_reg.write(REG_INJECT, {24'h0, 4'(translation_bank), 1'b0, 2'd1, 1'b0});
            end else begin
                u_reg.write(REG_INJECT, {24'h0, 4'(translation_bank), 1'b0, 2'd1, 1'b0});
                u_reg.write(REG_INJECT, {24'h0, 4'(tag_bank), 1'b0, 2'd3, 1'b1});
            end
            u_reg.read(REG_STATUS, value);
            if (value[0])
                bench_fail("inject pair: the tag clear ended before both INJECT writes");
            wait_ready("inject pair after a core reset");
            inject_pair_misses(tag_bank, translation_bank, 32'h0, 32'h0,
                               (pairing == 0) ? "during the tag clear, two banks" :
                               (pairing == 1) ? "during the tag clear, one bank" :
                                                "during the tag clear, tag error second with field 3");
        end

        // Tag parity and translation field 1 in one write
        u_reg.read(REG_PARITY, parity_before);
        u_reg.read(REG_CORRECTED, corrected_before);
        inject(tag_bank, 1'b1, 1);
        inject_pair_misses(tag_bank, tag_bank, parity_before, corrected_before, "one write");
    endtask

    // ========================================================================
    // A link's next owner in a set is its oldest waiting lookup there. Held
    // misses of the other three links own three ways of a set, and the
    // link's miss on key A owns the fourth. Two cycles after the request for
    // A, a lookup of key Z parks, and from then on two lookups of A or B,
    // drawn at random, always wait at the link's east port. The link's host
    // answers in 20 cycles. Z must be answered within NEXT_OWNER_BOUND cycles
    // of its acceptance, however long the load runs: a hand-off of the way
    // takes one host answer and under 60 cycles in all, and at most 15 other
    // lookups of the link can be ahead of Z. In the last round three reads
    // and then a write lookup of A park on the held read request for A, the
    // load starts, and the host answers. The write lookup finds A stored
    // without write, and must send its upgrade request and be answered
    // within the same bound.
    // ========================================================================
    localparam int NEXT_OWNER_ROUNDS = 3;
    localparam int NEXT_OWNER_LOAD   = 3000;
    localparam int NEXT_OWNER_AFTER  = 2000;
    localparam int NEXT_OWNER_BOUND  = 1000;

    // Two reads of A or B queued at the port until the watched lookup is
    // answered or the load ends
    task automatic next_owner_load(input int link, input page_key_t first, input page_key_t second,
                                   input bit watch, input logic [15:0] tag, input int length,
                                   output int waited);
        longint accepted;
        int     elapsed;
        accepted = -1;
        waited   = -1;
        elapsed  = 0;
        while (waited < 0 && elapsed < length) begin
            while (sources[link].queue.size() < 2)
                sources[link].push(rng.chance(50) ? first : second, 1'b0, 1'b0, 6'(rng.below(64)));
            tick(1);
            elapsed++;
            if (!watch)
                continue;
            if (accepted < 0 && model.is_pending(link, tag))
                accepted = model.pending[link][tag].accepted;
            else if (accepted >= 0 && !model.is_pending(link, tag))
                waited = int'(cycle - accepted);
        end
    endtask

    task automatic next_owner_order();
        page_attr_t attr;
        string      waits;
        attr  = '{kind: PAGE_MAPPED, size: 2'd0, r: 1'b1, w: 1'b1, x: 1'b1, default: 1'b0};
        waits = "";

        for (int round = 0; round <= NEXT_OWNER_ROUNDS; round++) begin
            page_key_t   others [NUM_LINKS];
            page_key_t   first;
            page_key_t   second;
            page_key_t   third;
            key_t        first_key;
            logic [15:0] tag;
            longint      answered_before;
            longint      accepted;
            string       what;
            bit          upgrade;
            int          link;
            int          bank;
            int          set;
            int          waited;
            int          drained;
            int          upgrades;
            upgrade = (round == NEXT_OWNER_ROUNDS);
            link    = round % NUM_LINKS;
            bank    = (2 * round + 3) % num_banks;
            set     = fresh_set(bank);
            what    = upgrade ? "write lookup of A" : "lookup of Z";
            hosts[link].delay_min = 20;
            hosts[link].delay_max = 20;

            // Three ways held by the other links
            for (int l = 0; l < NUM_LINKS; l++) begin
                if (l == link)
                    continue;
                others[l] = aim(l, bank, set);
                hosts[l].hold_key[make_key(l, others[l])] = 1;
                sources[l].push(others[l], 1'b0, 1'b0, 6'd0);
            end
            for (int l = 0; l < NUM_LINKS; l++)
                if (l != link)
                    wait_requests(l, make_key(l, others[l]), 1, 400);

            // Keys A, B and Z of the link
            first = aim(link, bank, set);
            do
                second = aim(link, bank, set);
            while (second == first);
            do
                third = aim(link, bank, set);
            while (third == first || third == second);
            model.set_page(link, first, attr);
            model.set_page(link, second, attr);
            model.set_page(link, third, attr);
            first_key = make_key(link, first);

            // The fourth way owned by A
            if (upgrade)
                hosts[link].hold_key[first_key] = 1;
            sources[link].push(first, 1'b0, 1'b0, 6'd0);
            wait_requests(link, first_key, 1, 400);
            answered_before = model.answered[link];
            if (upgrade) begin

                // Reads of A, then the write lookup, wait on the read request
                for (int i = 1; i <= 3; i++)
                    sources[link].push(first, 1'b0, 1'b0, 6'(i));
                sources[link].push(first, 1'b1, 1'b0, 6'd4);
                tag = sources[link].queue[$].tag;
                next_owner_load(link, first, second, 1'b0, 16'h0, 20, waited);
                hosts[link].release_key(first_key, cycle);
            end else begin
                tick(2);
                sources[link].push(third, 1'b0, 1'b0, 6'd1);
                tag = sources[link].queue[$].tag;
            end

            // Load until the watched lookup is answered, then without load
            next_owner_load(link, first, second, 1'b1, tag, NEXT_OWNER_LOAD, waited);
            if (waited < 0) begin
                accepted = model.is_pending(link, tag) ? model.pending[link][tag].accepted : -1;
                drained  = 0;
                while (model.is_pending(link, tag) && drained < NEXT_OWNER_AFTER) begin
                    tick(1);
                    drained++;
                end
                bench_fail($sformatf("next owner order, round %0d: the %s of link %0d (bank %0d set %02h) was not answered in %0d cycles of load, while %0d lookups of A and B of its link and set were, expected within %0d cycles; %s",
                                     round, what, link, bank, set, NEXT_OWNER_LOAD,
                                     model.answered[link] - answered_before, NEXT_OWNER_BOUND,
                                     model.is_pending(link, tag) ? $sformatf("still waiting %0d cycles after the load stopped", drained)
                                                                 : $sformatf("answered %0d cycles after the load stopped, %0d after its acceptance",
                                                                             drained, cycle - accepted)));
                waits = {waits, " -"};
            end else begin
                if (waited > NEXT_OWNER_BOUND)
                    bench_fail($sformatf("next owner order, round %0d: the %s of link %0d (bank %0d set %02h) was answered after %0d cycles, expected within %0d",
                                         round, what, link, bank, set, waited, NEXT_OWNER_BOUND));
                waits = {waits, $sformatf(" %0d", waited)};
            end
            if (upgrade) begin
                upgrades = 0;
                foreach (hosts[link].requests_of[first_key][i])
                    if (!hosts[link].requests_of[first_key][i].no_write && hosts[link].requests_of[first_key][i].exec)
                        upgrades++;
                if (upgrades == 0)
                    bench_fail($sformatf("next owner order: no upgrade request asking write and execute for A of link %0d (bank %0d set %02h), which was asked %0d times",
                                         link, bank, set, hosts[link].requests_for(first_key)));
            end
            $display("note: next owner order, round %0d: %s of link %0d, bank %0d set %02h, waited %0d cycles, with %0d lookups of A and B answered",
                     round, what, link, bank, set, waited, model.answered[link] - answered_before);

            // Drain the link, then the held ways
            drained = 0;
            while (model.pending_count(link) > 0 && drained < 3000) begin
                tick(1);
                drained++;
            end
            for (int l = 0; l < NUM_LINKS; l++)
                if (l != link)
                    hosts[l].release_key(make_key(l, others[l]), cycle);
            set_defaults();
            wait_quiet(3000, "next owner order");
            model.clear_page(link, first, 2'd0);
            model.clear_page(link, second, 2'd0);
            model.clear_page(link, third, 2'd0);
        end
        $display("note: next owner order: waits of Z in %0d rounds and of the write lookup of A:%s cycles (bound %0d)",
                 NEXT_OWNER_ROUNDS, waits, NEXT_OWNER_BOUND);
    endtask

    // ========================================================================
    // Arrival order of every bank and link. In each bank every link misses
    // on K0 of a set of its own, and the host holds that answer. Reads of 15
    // more keys K1 to K15 of the set then park behind the owner one after
    // the other, in the link's free slots. Once the host answers, a key
    // becomes the link's next owner in the set only after every key that
    // arrived before it, so K1 to K15 must be asked in that order, once each.
    // All 32 bank and link pairs run together. The slots of a pair all wait
    // in one set, so the order of nearly every pair of the link's slots
    // decides a grant or a deferral.
    // ========================================================================
    // Bound from the host's answer to the last of a pair's 16 answers. Each
    // of the 16 keys takes one request loop: the request leaves within 12
    // cycles (four links on one bank's request builder), the host answers
    // after 20, and the completion, fill and the owner's replay take about 30.
    // Every fill wakes the remaining slots of the pair, and the last holder
    // wakes them again, so a link replays at most 2 x (16 + 15 + ... + 1) =
    // 272 times in each bank, 2,176 times in eight, at one issue a cycle.
    // The bound adds the two: 16 x 62 + 2,176, rounded up.
    localparam int ARRIVAL_BOUND = 3200;

    // Keys, tags and requests of each link and bank
    page_key_t   arrival_keys     [NUM_LINKS][MAX_BANKS][$];
    key_t        arrival_key      [NUM_LINKS][MAX_BANKS][$];
    logic [15:0] arrival_tag      [NUM_LINKS][MAX_BANKS][$];
    int          arrival_seen     [NUM_LINKS][MAX_BANKS][$];
    int          arrival_asked    [NUM_LINKS][MAX_BANKS][$];
    longint      arrival_requests [NUM_LINKS];
    int          arrival_finished [NUM_LINKS][MAX_BANKS];

    // One cycle, noting the keys newly asked for. The host counts a request
    // at the rising edge, so the counts are read at the falling edge, and
    // only for a link that sent one.
    task automatic arrival_tick();
        @(negedge clk);
        for (int l = 0; l < NUM_LINKS; l++) begin
            if (model.requests[l] == arrival_requests[l])
                continue;
            arrival_requests[l] = model.requests[l];
            for (int b = 0; b < num_banks; b++)
                foreach (arrival_key[l][b][i])
                    while (arrival_seen[l][b][i] < hosts[l].requests_for(arrival_key[l][b][i])) begin
                        arrival_asked[l][b].push_back(i);
                        arrival_seen[l][b][i]++;
                    end
        end
    endtask

    // Sixteen keys of a fresh set for one link and bank, mapped by the model
    task automatic arrival_pick(input int l, input int b, input page_attr_t attr);
        int set;
        set = fresh_set(b);
        arrival_keys[l][b].delete();
        arrival_key[l][b].delete();
        arrival_tag[l][b].delete();
        arrival_seen[l][b].delete();
        arrival_asked[l][b].delete();
        while (arrival_keys[l][b].size() < WAIT_SLOTS) begin
            page_key_t fields;
            key_t      key;
            bit        repeated;
            fields   = aim(l, b, set);
            key      = make_key(l, fields);
            repeated = 0;
            foreach (arrival_key[l][b][j])
                if (arrival_key[l][b][j] == key)
                    repeated = 1;
            if (repeated)
                continue;
            arrival_keys[l][b].push_back(fields);
            arrival_key[l][b].push_back(key);
            arrival_seen[l][b].push_back(hosts[l].requests_for(key));
            model.set_page(l, fields, attr);
        end
        arrival_finished[l][b] = -1;
    endtask

    // Cycles from the release until every lookup of a pair is answered, or
    // -1 for a pair still waiting at the bound
    task automatic arrival_collect(input longint released, output int waited);
        longint answered [NUM_LINKS];
        bit     link_answered;
        int     left;
        answered = '{default: -1};
        waited   = 0;
        do begin
            arrival_tick();
            waited++;
            left = 0;
            for (int l = 0; l < NUM_LINKS; l++) begin
                link_answered = (model.answered[l] != answered[l]);
                answered[l]   = model.answered[l];
                for (int b = 0; b < num_banks; b++) begin
                    if (arrival_finished[l][b] >= 0)
                        continue;
                    if (!link_answered) begin
                        left++;
                        continue;
                    end
                    arrival_finished[l][b] = int'(cycle - released);
                    foreach (arrival_tag[l][b][i])
                        if (model.is_pending(l, arrival_tag[l][b][i]))
                            arrival_finished[l][b] = -1;
                    if (arrival_finished[l][b] < 0)
                        left++;
                end
            end
        end while (left > 0 && waited < ARRIVAL_BOUND);
    endtask

    // Requests in arrival order, once each, and every lookup answered
    task automatic arrival_judge(input string label, input string since, input int waited,
                                 output int worst, output int worst_link, output int worst_bank);
        int    left;
        string order;
        worst      = 0;
        worst_link = 0;
        worst_bank = 0;
        for (int l = 0; l < NUM_LINKS; l++) begin
            for (int b = 0; b < num_banks; b++) begin
                bit in_order;
                in_order = (arrival_asked[l][b].size() == WAIT_SLOTS);
                order    = "";
                foreach (arrival_asked[l][b][k]) begin
                    if (arrival_asked[l][b][k] != k)
                        in_order = 0;
                    order = {order, $sformatf(" %0d", arrival_asked[l][b][k])};
                end
                if (!in_order)
                    bench_fail($sformatf("%s: link %0d bank %0d asked for its keys in the order%s, expected K0 to K15 once each in arrival order",
                                         label, l, b, order));
                if (arrival_finished[l][b] < 0) begin
                    left = 0;
                    foreach (arrival_tag[l][b][i])
                        if (model.is_pending(l, arrival_tag[l][b][i]))
                            left++;
                    bench_fail($sformatf("%s: link %0d bank %0d has %0d of its %0d lookups unanswered %0d cycles after %s, expected within %0d",
                                         label, l, b, left, WAIT_SLOTS, waited, since, ARRIVAL_BOUND));
                end else if (arrival_finished[l][b] > worst) begin
                    worst      = arrival_finished[l][b];
                    worst_link = l;
                    worst_bank = b;
                end
            end
        end
    endtask

    task automatic arrival_order_every_link();
        page_attr_t attr;
        longint     released;
        int         waited;
        int         left;
        int         worst;
        int         worst_link;
        int         worst_bank;
        attr = '{kind: PAGE_MAPPED, size: 2'd0, r: 1'b1, w: 1'b1, x: 1'b0, default: 1'b0};

        // Sixteen keys of a fresh set for each link and bank
        for (int l = 0; l < NUM_LINKS; l++) begin
            arrival_requests[l] = -1;
            for (int b = 0; b < num_banks; b++) begin
                arrival_pick(l, b, attr);
            end
        end

        // K0 asked for and held
        for (int l = 0; l < NUM_LINKS; l++) begin
            for (int b = 0; b < num_banks; b++) begin
                hosts[l].hold_key[arrival_key[l][b][0]] = 1;
                sources[l].push(arrival_keys[l][b][0], 1'b0, 1'b0, 6'd0);
                arrival_tag[l][b].push_back(sources[l].queue[$].tag);
            end
        end
        waited = 0;
        do begin
            arrival_tick();
            waited++;
            left = 0;
            for (int l = 0; l < NUM_LINKS; l++)
                for (int b = 0; b < num_banks; b++)
                    if (arrival_seen[l][b][0] == 0)
                        left++;
        end while (left > 0 && waited < 1000);
        if (left > 0)
            bench_fail($sformatf("arrival order: %0d of the first keys not asked for after %0d cycles", left, waited));

        // K1 to K15 in turn, to every bank
        for (int l = 0; l < NUM_LINKS; l++) begin
            for (int i = 1; i < arrival_keys[l][0].size(); i++) begin
                for (int b = 0; b < num_banks; b++) begin
                    sources[l].push(arrival_keys[l][b][i], 1'b0, 1'b0, 6'(i));
                    arrival_tag[l][b].push_back(sources[l].queue[$].tag);
                end
            end
        end
        waited = 0;
        do begin
            arrival_tick();
            waited++;
            left = 0;
            for (int l = 0; l < NUM_LINKS; l++)
                if (!sources[l].idle())
                    left++;
        end while (left > 0 && waited < 2000);
        if (left > 0)
            bench_fail($sformatf("arrival order: %0d links still offering lookups after %0d cycles", left, waited));
        repeat (40)
            arrival_tick();

        // Answers 20 cycles after each request
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].delay_min = 20;
            hosts[l].delay_max = 20;
        end
        released = cycle;
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                hosts[l].release_key(arrival_key[l][b][0], cycle);
        arrival_collect(released, waited);

        // Requests in arrival order, and every lookup answered in time
        arrival_judge("arrival order", "the first answer was released", waited, worst, worst_link, worst_bank);
        $display("note: arrival order every link: %0d bank and link pairs, %0d keys each, last answer after %0d cycles (link %0d bank %0d), bound %0d",
                 NUM_LINKS * num_banks, WAIT_SLOTS, worst, worst_link, worst_bank, ARRIVAL_BOUND);

        tick(1);
        set_defaults();
        wait_quiet(3000, "arrival order every link");
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                foreach (arrival_keys[l][b][i])
                    model.clear_page(l, arrival_keys[l][b][i], 2'd0);
    endtask

    // ========================================================================
    // Arrival order across a fill. In each bank every link misses on K0 of a
    // fresh set, the host holds that answer, and K1 to Ks park behind it.
    // The host then answers K0, and K(s+1) to K15 are sent so that the first
    // of them reach the bank after the fill is stored but while the readers
    // K1 to Ks still replay. A reader parks again while other holders
    // remain, and a later lookup parks without replaying until the last
    // holder wakes the set, so the older slot of such a pair replays alone.
    // K1 to K15 must still be asked in arrival order, once each. A lookup F
    // of another set takes slot s-1 among the readers and is answered before
    // the fill, so K(s+1) takes that slot, below two readers that are older.
    // Split points 4, 7 and 11 run one round each, with all 32 bank and link
    // pairs.
    // ========================================================================
    // A link issues its replays before its lookups, so the later lookups of a
    // bank get in only between the fill and the first reader's replay, and
    // only while no other bank of the link replays. Each link therefore takes
    // its banks in turn, ACROSS_STAGGER cycles apart, and every answer after
    // K0 is held until all banks are done, so a bank goes quiet after the
    // last holder's wake. The later lookups leave ACROSS_DELAY cycles after
    // the answer, because a completion needs a few cycles more than a lookup
    // to reach the bank.
    localparam int ACROSS_DELAY     = 2;
    localparam int ACROSS_STAGGER   = 48;
    localparam int ACROSS_SPLITS[3] = '{4, 7, 11};

    task automatic across_fill_round(input int split);
        page_attr_t attr;
        longint     released;
        int         waited;
        int         left;
        int         worst;
        int         worst_link;
        int         worst_bank;
        page_key_t  filler     [NUM_LINKS][MAX_BANKS];
        logic [15:0] filler_tag [NUM_LINKS][MAX_BANKS];
        attr = '{kind: PAGE_MAPPED, size: 2'd0, r: 1'b1, w: 1'b1, x: 1'b0, default: 1'b0};

        // Sixteen keys of a fresh set for each link and bank
        for (int l = 0; l < NUM_LINKS; l++) begin
            arrival_requests[l] = -1;
            for (int b = 0; b < num_banks; b++) begin
                arrival_pick(l, b, attr);
                filler[l][b] = aim(l, b, fresh_set(b));
                model.set_page(l, filler[l][b], attr);
            end
        end

        // K0 asked for and held
        for (int l = 0; l < NUM_LINKS; l++) begin
            for (int b = 0; b < num_banks; b++) begin
                hosts[l].hold_key[arrival_key[l][b][0]] = 1;
                sources[l].push(arrival_keys[l][b][0], 1'b0, 1'b0, 6'd0);
                arrival_tag[l][b].push_back(sources[l].queue[$].tag);
            end
        end
        waited = 0;
        do begin
            arrival_tick();
            waited++;
            left = 0;
            for (int l = 0; l < NUM_LINKS; l++)
                for (int b = 0; b < num_banks; b++)
                    if (arrival_seen[l][b][0] == 0)
                        left++;
        end while (left > 0 && waited < 1000);
        if (left > 0)
            bench_fail($sformatf("arrival across fill: %0d of the first keys not asked for after %0d cycles", left, waited));

        // Readers K1 to Ks parked before the fill
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                for (int i = 1; i < WAIT_SLOTS; i++)
                    hosts[l].hold_key[arrival_key[l][b][i]] = 1;
        for (int l = 0; l < NUM_LINKS; l++)
            for (int i = 1; i <= split; i++)
                for (int b = 0; b < num_banks; b++) begin
                    if (i == split - 1) begin
                        sources[l].push(filler[l][b], 1'b0, 1'b0, 6'd0);
                        filler_tag[l][b] = sources[l].queue[$].tag;
                    end
                    sources[l].push(arrival_keys[l][b][i], 1'b0, 1'b0, 6'(i));
                    arrival_tag[l][b].push_back(sources[l].queue[$].tag);
                end
        waited = 0;
        do begin
            arrival_tick();
            waited++;
            left = 0;
            for (int l = 0; l < NUM_LINKS; l++) begin
                if (!sources[l].idle())
                    left++;
                for (int b = 0; b < num_banks; b++)
                    if (model.is_pending(l, filler_tag[l][b]))
                        left++;
            end
        end while (left > 0 && waited < 2000);
        if (left > 0)
            bench_fail($sformatf("arrival across fill: %0d lookups still offered or unanswered after %0d cycles", left, waited));
        repeat (40)
            arrival_tick();

        // Requests after K0 answered 20 cycles after they are asked
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l].delay_min = 20;
            hosts[l].delay_max = 20;
        end
        // K0 of each bank answered in turn, then that bank's later lookups
        // K(s+1) to K15. The links take the banks in different orders, so
        // that no two of them work on one bank at a time.
        for (int step = 0; step <= (num_banks - 1) * ACROSS_STAGGER + ACROSS_DELAY; step++) begin
            for (int k = 0; k < num_banks; k++) begin
                for (int l = 0; l < NUM_LINKS; l++) begin
                    int b;
                    b = (k + 2 * l) % num_banks;
                    if (step == k * ACROSS_STAGGER)
                        hosts[l].release_key(arrival_key[l][b][0], cycle);
                    if (step == k * ACROSS_STAGGER + ACROSS_DELAY)
                        for (int i = split + 1; i < WAIT_SLOTS; i++) begin
                            sources[l].push(arrival_keys[l][b][i], 1'b0, 1'b0, 6'(i));
                            arrival_tag[l][b].push_back(sources[l].queue[$].tag);
                        end
                end
            end
            arrival_tick();
        end
        waited = 0;
        do begin
            arrival_tick();
            waited++;
            left = 0;
            for (int l = 0; l < NUM_LINKS; l++)
                if (!sources[l].idle())
                    left++;
        end while (left > 0 && waited < 2000);
        if (left > 0)
            bench_fail($sformatf("arrival across fill: %0d links still offering later lookups after %0d cycles", left, waited));
        repeat (40)
            arrival_tick();

        // The other answers released
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++)
                for (int i = 1; i < WAIT_SLOTS; i++)
                    hosts[l].release_key(arrival_key[l][b][i], cycle);
        released = cycle;
        arrival_collect(released, waited);

        // Requests in arrival order, and every lookup answered in time
        arrival_judge($sformatf("arrival across fill: split %0d", split), "the held answers were released", waited,
                      worst, worst_link, worst_bank);
        $display("note: arrival across fill: split %0d, %0d bank and link pairs, last answer after %0d cycles (link %0d bank %0d), bound %0d",
                 split, NUM_LINKS * num_banks, worst, worst_link, worst_bank, ARRIVAL_BOUND);

        tick(1);
        set_defaults();
        wait_quiet(3000, "arrival across fill");
        for (int l = 0; l < NUM_LINKS; l++)
            for (int b = 0; b < num_banks; b++) begin
                foreach (arrival_keys[l][b][i])
                    model.clear_page(l, arrival_keys[l][b][i], 2'd0);
                model.clear_page(l, filler[l][b], 2'd0);
            end
    endtask

    task automatic arrival_order_across_fill();
        foreach (ACROSS_SPLITS[k])
            across_fill_round(ACROSS_SPLITS[k]);
    endtask

    // ========================================================================
    // A completion that transfers on atscpl ahead of an invalidation of its
    // link is stored, even when both wait in the fill queue behind another
    // link's walk. Link l misses on K and its host holds the answer. Another
    // link's invalidation walks every bank, and 40 cycles after it link l's
    // host sends the completion C for K, then 2 to 11 cycles after C an
    // invalidation of link l for another function. K must be asked for once
    // and its lookup answered from C. K is remapped with no-snoop set once C
    // is built, so a later completion would show in the translated request.
    // ========================================================================
    task automatic fill_before_walk();
        page_attr_t attr;
        page_attr_t remapped;
        int         rounds;
        attr       = '{kind: PAGE_MAPPED, size: 2'd0, r: 1'b1, w: 1'b1, x: 1'b1, default: 1'b0};
        remapped   = attr;
        remapped.n = 1'b1;
        rounds     = 0;

        for (int gap = 2; gap <= 11; gap++) begin
            page_key_t fields;
            page_key_t other;
            lookup_t   lookup;
            key_t      key;
            longint    walk_sent;
            longint    fill_sent;
            longint    inval_sent;
            int        link;
            int        walker;
            int        bank;
            int        itag;
            int        waited;
            link   = gap % NUM_LINKS;
            walker = (link + 1 + gap % 3) % NUM_LINKS;
            bank   = (3 * gap) % num_banks;
            fields = aim(link, bank, fresh_set(bank));
            key    = make_key(link, fields);
            model.set_page(link, fields, attr);

            // K asked for and held
            hosts[link].hold_key[key] = 1;
            sources[link].push(fields, 1'b1, 1'b1, 6'(gap));
            lookup = sources[link].queue[$];
            hosts[link].watch_tag[lookup.tag] = 1;
            wait_requests(link, key, 1, 400);
            model.set_page(link, fields, remapped);

            // Walk of another link
            send_invalidation(walker, aim(walker, -1, -1), 0, 1'b0, itag);
            waited = 0;
            while (model.invals[walker][$].sent < 0 && waited < 400) begin
                tick(1);
                waited++;
            end
            walk_sent = model.invals[walker][$].sent;
            if (walk_sent < 0)
                bench_fail($sformatf("fill before walk, gap %0d: the invalidation of link %0d was not sent", gap, walker));
            while (cycle < walk_sent + 40)
                tick(1);

            // C, then the link's own invalidation of another function
            other      = aim(link, -1, -1);
            other.func = fields.func ^ 8'h01;
            hosts[link].release_key(key, cycle);
            void'(hosts[link].invalidate(other, 6'd0, 1'b0, cycle + gap));
            wait_invals(walker, 4000, "fill before walk");
            wait_invals(link, 4000, "fill before walk");
            waited = 0;
            while (model.outstanding_of(key) > 0 && waited < 2000) begin
                tick(1);
                waited++;
            end
            wait_quiet(2000, "fill before walk");

            // One request, and the answer taken from C
            fill_sent  = model.history.exists(key) ? model.history[key][0].sent : -1;
            inval_sent = model.invals[link][$].sent;
            if (model.invals[walker][$].done < fill_sent)
                bench_fail($sformatf("fill before walk, gap %0d: the walk of link %0d ended before C was sent", gap, walker));
            if (inval_sent - fill_sent != gap)
                bench_fail($sformatf("fill before walk, gap %0d: C sent at %0d and the invalidation at %0d",
                                     gap, fill_sent, inval_sent));
            expect_requests(link, fields, 1, $sformatf("fill before walk, gap %0d", gap));
            if (!hosts[link].watched_xreq.exists(lookup.tag)) begin
                bench_fail($sformatf("fill before walk, gap %0d: the lookup of %s was not answered", gap, key_text(key)));
            end else if (fill_sent < 0 || xreq_t'(hosts[link].watched_xreq[lookup.tag]) !=
                                          model.expected_xreq(lookup, model.history[key][0].cpl)) begin
                bench_fail($sformatf("fill before walk, gap %0d: the lookup of %s was answered with %020h, expected %020h from C",
                                     gap, key_text(key), hosts[link].watched_xreq[lookup.tag],
                                     (fill_sent < 0) ? 80'h0 : model.expected_xreq(lookup, model.history[key][0].cpl)));
            end
            $display("note: fill before walk, gap %0d: link %0d bank %0d behind a walk of link %0d, C at %0d, invalidation at %0d, %0d requests for K",
                     gap, link, bank, walker, fill_sent - walk_sent, inval_sent - walk_sent,
                     hosts[link].requests_for(key));
            hosts[link].watch_tag.delete(lookup.tag);
            hosts[link].watched_xreq.delete(lookup.tag);
            model.clear_page(link, fields, 2'd0);
            rounds++;
        end
        $display("note: fill before walk: %0d rounds, gaps 2 to 11 cycles", rounds);
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    initial begin
        bit random_start;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        saturate = $test$plusargs("saturate");
        if (saturate)
            watchdog_cycles += 100000;
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        bench_trace = $test$plusargs("trace");
        mgmt_period_ns = 4.017 * period_ns;
        random_start   = (test_name == "reset");

        rng   = new(seed);
        model = new();
        for (int l = 0; l < NUM_LINKS; l++) begin
            hosts[l]   = new(l, model, seed + 64'd11);
            sources[l] = new(l, model, seed + 64'd23);
        end


        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(0.37 * period_ns);
                forever #(mgmt_period_ns / 2.0) mgmt_clk = ~mgmt_clk;
            end
            begin
                #(real'(watchdog_cycles) * period_ns);
                bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name,
                                     watchdog_cycles));
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        $display("note: test %s seed %0d clk %0.3f ns mgmt_clk %0.3f ns", test_name, seed,
                 period_ns, mgmt_period_ns);
        // Both resets start high and fall after the first edge, so that their
        // asynchronous clears act. The reset run first clocks the power-up
        // state for a while. Ports are judged from the third edge of reset on.
        if (random_start)
            tick(37);
        fork
            assert_resets(1'b1, 1'b1);
            begin
                @(negedge rst_n);
                tick(3);
                checks_on = 1'b1;
            end
        join

        prologue();

        // Injected errors make a lookup ask again for a translation stored while it waited
        model.late_check = (test_name != "errors");
        case (test_name)
            "workload": test_workload();
            "collide": begin
                test_collide();
                replay_order();
                next_owner_order();
                arrival_order_every_link();
                arrival_order_across_fill();
            end
            "columns":  return_columns();
            "credits": begin
                test_credits();
                cpl_rate();
                fill_rate();
                ats_spacing();
                unsent_request();
                unsent_owner_order();
                owner_orders();
            end
            "markers":  markers_behind_heads();
            "inval": begin
                test_inval();
                stale_progress();
                stale_every_slot();
                fill_before_walk();
                markers_behind_heads();
            end
            "stall": begin
                test_stall();
                link_rotation();
                second_entries();
            end
            "errors": begin
                test_errors();
                injection_reach();
                error_backlog();
                inject_pair();
            end
            "reset":    test_reset();
            "random":   test_random();
            "cpl_rate":    cpl_rate();
            "fill_rate":   fill_rate();
            "ats_spacing": ats_spacing();
            "six_banks":   six_banks();
            "replay_order":   replay_order();
            "unsent_request": unsent_request();
            "unsent_owner_order": unsent_owner_order();
            "owner_orders":   owner_orders();
            "second_entries": second_entries();
            "inject_pair":    inject_pair();
            "stale_every_slot": stale_every_slot();
            "next_owner_order": next_owner_order();
            "arrival_order_every_link": arrival_order_every_link();
            "arrival_order_across_fill": arrival_order_across_fill();
            "fill_before_walk": fill_before_walk();
            default:    bench_fail($sformatf("unknown test %s", test_name));
        endcase
        if (saturate)
            test_saturate();
        epilogue();

        $display("note: test %s ran %0d cycles", test_name, cycle);
        if (bench_errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", bench_errors);
        $finish;
    end

endmodule
