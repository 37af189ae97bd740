// ============================================================================
// atc_bank_unit_tb.sv: directed unit testbench of the bank partition
// ============================================================================

`timescale 1ns/1ps

module atc_bank_unit_tb;
    import atc_pkg::*;

    // ------------------------------------------------------------------------
    // Clock, reset and ports
    // ------------------------------------------------------------------------
    logic                 clk = 1'b0;
    logic                 rst_n;
    logic                 req_valid;
    logic                 req_op;
    logic [1:0]           req_link;
    logic [7:0]           req_set;
    logic [LOOKUP_W-1:0]  req_lookup;
    logic                 fil_valid;
    logic [1:0]           fil_kind;
    logic [1:0]           fil_link;
    logic [7:0]           fil_set;
    logic [ATSCPL_W-1:0]  fil_data;
    logic                 fil_ret_credit;
    logic [3:0]           fil_ats_credit;
    logic                 rsp_valid;
    logic [1:0]           rsp_kind;
    logic [1:0]           rsp_link;
    logic [XREQ_W-1:0]    rsp_data;
    logic                 rsp_fill_pop;
    logic                 crd_pop;
    logic                 crd_release_valid;
    logic [1:0]           crd_release_link;
    logic                 crd_park_valid;
    logic [1:0]           crd_park_link;
    logic [3:0]           crd_ready;
    logic                 crd_init_done;
    logic                 evt_corrected;
    logic                 evt_uncorrectable;
    logic                 evt_parity;
    logic                 evt_drop_valid;
    logic [1:0]           evt_drop_link;
    logic [1:0]           scan_out;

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
    // Bookkeeping
    // ------------------------------------------------------------------------
    int cycle;
    int errors;
    int input_credits;
    int fill_credits;
    int ready_count [4];
    int grants_sent;
    int ready_pulses;
    int lookups_sent;
    int releases;
    int parks;
    int corrected_events;
    int uncorrectable_events;
    int parity_events;
    int drop_events;
    int return_owed;

    localparam int RANDOM_KEYS = 40;

    logic                random_phase;
    logic                slow_returns;
    logic [LOOKUP_W-1:0] key_lookup [0:RANDOM_KEYS-1];
    logic [1:0]          key_link [0:RANDOM_KEYS-1];
    int                  key_generation [0:RANDOM_KEYS-1];
    int                  key_marked [0:RANDOM_KEYS-1];
    int                  key_walked [0:RANDOM_KEYS-1];
    int                  key_errors [0:RANDOM_KEYS-1];
    int                  key_asks [0:RANDOM_KEYS-1];
    int                  worst_asks;
    logic                quiet_random;
    int                  random_key_of_tag [0:32767];
    int                  random_required [0:32767];
    int                  random_responses [0:32767];
    int                  random_sent;
    int                  random_answered;
    int                  random_failed;
    int                  random_walks;
    int                  host_index;
    logic                walk_outstanding;
    logic [1:0]          walk_link_random;

    // Response log
    int                log_count;
    logic [1:0]        log_kind [0:16383];
    logic [1:0]        log_link [0:16383];
    logic [XREQ_W-1:0] log_data [0:16383];
    int                log_cycle [0:16383];

    // Lookups waiting for the driver
    int                  send_head;
    int                  send_tail;
    logic [1:0]          send_link [0:8191];
    logic [LOOKUP_W-1:0] send_lookup [0:8191];
    int                  send_cycle [0:8191];
    logic                auto_grant;
    int                  grant_link;
    int                  slot_credits [4];

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_n) begin
            if (rsp_valid) begin
                log_kind[log_count]  <= rsp_kind;
                log_link[log_count]  <= rsp_link;
                log_data[log_count]  <= rsp_data;
                log_cycle[log_count] <= cycle;
                log_count            <= log_count + 1;
            end
            if (crd_release_valid) releases <= releases + 1;
            if (crd_park_valid) parks <= parks + 1;
            if (evt_corrected) corrected_events <= corrected_events + 1;
            if (evt_uncorrectable) uncorrectable_events <= uncorrectable_events + 1;
            if (evt_parity) parity_events <= parity_events + 1;
            if (evt_drop_valid) drop_events <= drop_events + 1;
        end
    end

    // Control outputs are never unknown once reset has been applied
    always @(posedge clk) begin
        if (cycle > 4) begin
            if ((^{rsp_valid, rsp_fill_pop, crd_pop, crd_release_valid, crd_park_valid,
                   crd_ready, crd_init_done, evt_corrected, evt_uncorrectable,
                   evt_parity, evt_drop_valid}) === 1'bx) begin
                $display("ERROR cycle %0d: unknown control output %b", cycle,
                         {rsp_valid, rsp_fill_pop, crd_pop, crd_release_valid, crd_park_valid,
                          crd_ready, crd_init_done, evt_corrected, evt_uncorrectable,
                          evt_parity, evt_drop_valid});
                errors = errors + 1;
            end
            if (rsp_valid && ((^{rsp_kind, rsp_link, rsp_data}) === 1'bx)) begin
                $display("ERROR cycle %0d: unknown response fields %0d %0d %h", cycle, rsp_kind, rsp_link, rsp_data);
                errors = errors + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Return buffer and ATS credits from the west end
    // ------------------------------------------------------------------------
    logic [3:0] ats_owed;
    logic [3:0] ats_hold;
    int         answered_per_link [4];

    always @(posedge clk) begin
        fil_ret_credit <= 1'b0;
        fil_ats_credit <= 4'b0;
        if (rst_n) begin
            if (rsp_valid && rsp_kind != RSP_ATSREQ) begin
                return_owed = return_owed + 1;
            end
            if (return_owed > 0 && (!slow_returns || $urandom_range(3, 0) == 0)) begin
                fil_ret_credit <= 1'b1;
                return_owed = return_owed - 1;
            end
            fil_ats_credit <= ats_owed & ~ats_hold;
            ats_owed       <= ats_owed & ats_hold;
            if (rsp_valid && rsp_kind == RSP_ATSREQ) begin
                ats_owed[rsp_link] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill port driver, in order
    // ------------------------------------------------------------------------
    int                  fill_head;
    int                  fill_tail;
    logic [1:0]          fill_kind_queue [0:16383];
    logic [1:0]          fill_link_queue [0:16383];
    logic [7:0]          fill_set_queue [0:16383];
    logic [ATSCPL_W-1:0] fill_data_queue [0:16383];
    int                  fill_due_queue [0:16383];

    always @(posedge clk) begin
        fil_valid <= 1'b0;
        if (rst_n) begin
            if (rsp_fill_pop) begin
                fill_credits = fill_credits + 1;
            end
            if (fill_head != fill_tail && fill_credits > 0 && fill_due_queue[fill_head] <= cycle) begin
                fil_valid    <= 1'b1;
                fil_kind     <= fill_kind_queue[fill_head];
                fil_link     <= fill_link_queue[fill_head];
                fil_set      <= fill_set_queue[fill_head];
                fil_data     <= fill_data_queue[fill_head];
                fill_credits = fill_credits - 1;
                fill_head    = fill_head + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ingress driver: replay grants first, then lookups
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        req_valid <= 1'b0;
        if (rst_n && crd_init_done) begin
            if (crd_pop) begin
                input_credits = input_credits + 1;
            end
            if (crd_release_valid) begin
                slot_credits[crd_release_link] = slot_credits[crd_release_link] + 1;
            end
            for (int link = 0; link < 4; link++) begin
                if (crd_ready[link]) begin
                    ready_count[link] = ready_count[link] + 1;
                    ready_pulses      = ready_pulses + 1;
                end
            end
            if (input_credits > 0) begin
                if (auto_grant && (ready_count[0] + ready_count[1] + ready_count[2] + ready_count[3]) > 0) begin
                    grant_link = 0;
                    while (ready_count[grant_link] == 0) begin
                        grant_link = grant_link + 1;
                    end
                    ready_count[grant_link] = ready_count[grant_link] - 1;
                    req_link      <= 2'(grant_link);
                    req_valid     <= 1'b1;
                    req_op        <= 1'b1;
                    req_set       <= 8'hxx;
                    req_lookup    <= 'x;
                    input_credits = input_credits - 1;
                    grants_sent   = grants_sent + 1;
                end else if (send_head != send_tail && slot_credits[send_link[send_head]] > 0) begin
                    slot_credits[send_link[send_head]] = slot_credits[send_link[send_head]] - 1;
                    if (send_lookup[send_head][LK_TAG_LSB + 15]) begin
                        random_required[send_lookup[send_head][LK_TAG_LSB +: 15]] = key_marked[random_key_of_tag[send_lookup[send_head][LK_TAG_LSB +: 15]]];
                    end
                    req_valid               <= 1'b1;
                    req_op                  <= 1'b0;
                    req_link                <= send_link[send_head];
                    req_lookup              <= send_lookup[send_head];
                    req_set                 <= set_index(lookup_key(send_link[send_head], send_lookup[send_head]));
                    send_cycle[send_head]   = cycle;
                    send_head               = send_head + 1;
                    input_credits           = input_credits - 1;
                    lookups_sent            = lookups_sent + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Builders
    // ------------------------------------------------------------------------
    function automatic logic [LOOKUP_W-1:0] make_lookup(
        input logic [15:0] tag,
        input logic [7:0]  func,
        input logic        pasid_valid,
        input logic [19:0] pasid,
        input logic [35:0] page,
        input logic [5:0]  offset,
        input logic        write,
        input logic        exec,
        input logic        priv
    );
        logic [LOOKUP_W-1:0] lookup;
        lookup                       = '0;
        lookup[LK_TAG_LSB +: 16]     = tag;
        lookup[LK_PRIV]              = priv;
        lookup[LK_EXEC]              = exec;
        lookup[LK_WRITE]             = write;
        lookup[LK_OFFSET_LSB +: 6]   = offset;
        lookup[LK_PAGE_LSB +: 36]    = page;
        lookup[LK_PASID_LSB +: 20]   = pasid;
        lookup[LK_PASID_V]           = pasid_valid;
        lookup[LK_FUNC_LSB +: 8]     = func;
        return lookup;
    endfunction

    function automatic logic [ATSCPL_W-1:0] make_completion(
        input logic [LOOKUP_W-1:0] lookup,
        input logic [35:0]         ppn,
        input logic                read,
        input logic                write,
        input logic                exec,
        input logic                nosnoop,
        input logic [1:0]          size,
        input logic                error
    );
        logic [ATSCPL_W-1:0] completion;
        completion                      = '0;
        completion[CP_KIND]             = 1'b0;
        completion[CP_FUNC_LSB +: 8]    = lookup[LK_FUNC_LSB +: 8];
        completion[CP_PASID_V]          = lookup[LK_PASID_V];
        completion[CP_PASID_LSB +: 20]  = lookup[LK_PASID_LSB +: 20];
        completion[CP_PRIV]             = lookup[LK_PRIV];
        completion[CP_PAGE_LSB +: 36]   = lookup[LK_PAGE_LSB +: 36];
        completion[CP_PPN_LSB +: 36]    = ppn;
        completion[CP_R]                = read;
        completion[CP_W]                = write;
        completion[CP_N]                = nosnoop;
        completion[CP_EXE]              = exec;
        completion[CP_SIZE_LSB +: 2]    = size;
        completion[CP_STATUS]           = error;
        return completion;
    endfunction

    function automatic logic [ATSCPL_W-1:0] make_invalidation(
        input logic [7:0]  func,
        input logic        pasid_valid,
        input logic [19:0] pasid,
        input logic [35:0] page,
        input logic [5:0]  range,
        input logic        global_flag
    );
        logic [ATSCPL_W-1:0] command;
        command                      = '0;
        command[CP_KIND]             = 1'b1;
        command[CP_FUNC_LSB +: 8]    = func;
        command[CP_PASID_V]          = pasid_valid;
        command[CP_PASID_LSB +: 20]  = pasid;
        command[IV_PAGE_LSB +: 36]   = page;
        command[IV_RANGE_LSB +: 6]   = range;
        command[IV_GLOBAL]           = global_flag;
        return command;
    endfunction

    // ------------------------------------------------------------------------
    // Test tasks
    // ------------------------------------------------------------------------
    task automatic check(input logic condition, input string message);
        if (!condition) begin
            $display("ERROR cycle %0d: %s", cycle, message);
            errors = errors + 1;
        end
    endtask

    task automatic queue_lookup(input logic [1:0] link, input logic [LOOKUP_W-1:0] lookup);
        send_link[send_tail]   = link;
        send_lookup[send_tail] = lookup;
        send_tail              = send_tail + 1;
    endtask

    task automatic push_fill_command(
        input logic [1:0]          kind,
        input logic [1:0]          link,
        input logic [7:0]          set,
        input logic [ATSCPL_W-1:0] data,
        input int                  due
    );
        fill_kind_queue[fill_tail] = kind;
        fill_link_queue[fill_tail] = link;
        fill_set_queue[fill_tail]  = set;
        fill_data_queue[fill_tail] = data;
        fill_due_queue[fill_tail]  = due;
        fill_tail                  = fill_tail + 1;
    endtask

    task automatic send_fill_command(
        input logic [1:0]          kind,
        input logic [1:0]          link,
        input logic [7:0]          set,
        input logic [ATSCPL_W-1:0] data
    );
        int index;
        index = fill_tail;
        push_fill_command(kind, link, set, data, cycle);
        while (fill_head <= index) @(posedge clk);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic send_completion(input logic [1:0] link, input logic [ATSCPL_W-1:0] completion);
        send_fill_command(FIL_FILL, link, set_index(completion_key(link, completion)), completion);
    endtask

    // Index of the first response after start that satisfies the search
    task automatic find_response(
        input  int          start,
        input  logic [1:0]  kind,
        input  logic [1:0]  link,
        input  logic [15:0] tag,
        input  logic [35:0] page,
        input  int          timeout,
        output int          found
    );
        int waited;
        found  = -1;
        waited = 0;
        while (found < 0 && waited < timeout) begin
            for (int index = start; index < log_count; index++) begin
                if (found < 0 && log_kind[index] == kind && log_link[index] == link) begin
                    if (kind == RSP_XREQ && log_data[index][XR_TAG_LSB +: 16] == tag) found = index;
                    if (kind == RSP_ATSREQ && log_data[index][AR_PAGE_LSB +: 36] == page) found = index;
                    if (kind == RSP_DONE) found = index;
                end
            end
            if (found < 0) begin
                idle(1);
                waited = waited + 1;
            end
        end
    endtask

    task automatic expect_translation(
        input int          start,
        input logic [1:0]  link,
        input logic [15:0] tag,
        input logic [1:0]  status,
        input logic [41:0] address,
        input string       what
    );
        int found;
        find_response(start, RSP_XREQ, link, tag, '0, 400, found);
        check(found >= 0, {what, ": no translated response"});
        if (found >= 0) begin
            check(log_data[found][XR_STATUS_LSB +: 2] == status, {what, ": wrong status"});
            check(log_data[found][XR_ADDR_LSB +: 42] == address, {what, ": wrong address"});
            if (log_data[found][XR_STATUS_LSB +: 2] != status || log_data[found][XR_ADDR_LSB +: 42] != address) begin
                $display("  got status %0d address %h, expected %0d %h",
                         log_data[found][XR_STATUS_LSB +: 2], log_data[found][XR_ADDR_LSB +: 42], status, address);
            end
        end
    endtask

    task automatic expect_ats(
        input  int                  start,
        input  logic [1:0]          link,
        input  logic [LOOKUP_W-1:0] lookup,
        input  logic                no_write,
        input  logic                exec,
        input  string               what,
        output int                  found
    );
        find_response(start, RSP_ATSREQ, link, '0, lookup[LK_PAGE_LSB +: 36], 400, found);
        check(found >= 0, {what, ": no ATS request"});
        if (found >= 0) begin
            check(log_data[found][AR_FUNC_LSB +: 8] == lookup[LK_FUNC_LSB +: 8], {what, ": ATS function"});
            check(log_data[found][AR_PASID_LSB +: 20] == lookup[LK_PASID_LSB +: 20], {what, ": ATS PASID"});
            check(log_data[found][AR_PRIV] == lookup[LK_PRIV], {what, ": ATS privileged"});
            check(log_data[found][AR_NO_WRITE] == no_write, {what, ": ATS no-write"});
            check(log_data[found][AR_EXEC] == exec, {what, ": ATS execute"});
        end
    endtask

    task automatic expect_no_ats(input int start, input logic [1:0] link, input logic [LOOKUP_W-1:0] lookup, input string what);
        int found;
        find_response(start, RSP_ATSREQ, link, '0, lookup[LK_PAGE_LSB +: 36], 60, found);
        check(found < 0, {what, ": unexpected ATS request"});
    endtask

    // Page of the same link, function and PASID that falls in the set of base
    function automatic logic [35:0] same_set_page(
        input logic [1:0]          link,
        input logic [LOOKUP_W-1:0] base,
        input int                  skip
    );
        logic [LOOKUP_W-1:0] probe;
        logic [7:0]          target;
        int                  seen;
        target = set_index(lookup_key(link, base));
        probe  = base;
        seen   = 0;
        same_set_page = '0;
        for (int step = 1; step < 100000; step++) begin
            probe[LK_PAGE_LSB +: 36] = base[LK_PAGE_LSB +: 36] + 36'(step * 256);
            if (set_index(lookup_key(link, probe)) == target) begin
                seen = seen + 1;
                if (seen == skip) begin
                    same_set_page = probe[LK_PAGE_LSB +: 36];
                    step = 100000;
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Random phase: host model and checker
    // ------------------------------------------------------------------------
    // Each key's translation carries the host's generation of that key. A walk
    // raises the generation of the keys it covers, and a lookup sent after the
    // walk's marker must never see an older generation.

    function automatic int find_key(input logic [1:0] link, input logic [XREQ_W-1:0] request);
        find_key = -1;
        for (int key = 0; key < RANDOM_KEYS; key++) begin
            if (key_link[key] == link
                && key_lookup[key][LK_PAGE_LSB +: 36] == request[AR_PAGE_LSB +: 36]
                && key_lookup[key][LK_FUNC_LSB +: 8] == request[AR_FUNC_LSB +: 8]
                && key_lookup[key][LK_PASID_LSB +: 20] == request[AR_PASID_LSB +: 20]
                && key_lookup[key][LK_PRIV] == request[AR_PRIV]) begin
                find_key = key;
            end
        end
    endfunction

    // Host: answer every ATS request after a random delay
    always @(posedge clk) begin
        int                  key;
        int                  index;
        logic [35:0]         ppn;
        logic [ATSCPL_W-1:0] answer;
        if (random_phase) begin
            while (host_index < log_count) begin
                index = host_index;
                host_index = host_index + 1;
                if (log_kind[index] == RSP_ATSREQ) begin
                    key = find_key(log_link[index], log_data[index]);
                    if (key < 0) begin
                        $display("ERROR cycle %0d: ATS request for no known key", cycle);
                        errors = errors + 1;
                    end else begin
                        key_asks[key] = key_asks[key] + 1;
                        if (key_asks[key] > worst_asks) worst_asks = key_asks[key];
                        if (key_asks[key] == 5) begin
                            $display("NOTE cycle %0d: key %0d asked 5 times with no lookup of it answered", cycle, key);
                        end
                        ppn    = {8'(key_generation[key]), key_link[key], 26'(key)};
                        answer = make_completion(key_lookup[key], ppn, 1'b1,
                                                 !log_data[index][AR_NO_WRITE], log_data[index][AR_EXEC],
                                                 1'b0, 2'd0, 1'b0);
                        if (!quiet_random && $urandom_range(19, 0) == 0) begin
                            answer[CP_STATUS] = 1'b1;
                            key_errors[key]   = key_errors[key] + 1;
                        end
                        push_fill_command(FIL_FILL, log_link[index],
                                          set_index(completion_key(log_link[index], answer)),
                                          answer, cycle + $urandom_range(80, 3));
                    end
                end
                if (log_kind[index] == RSP_DONE) begin
                    if (!walk_outstanding || log_link[index] != walk_link_random) begin
                        $display("ERROR cycle %0d: unexpected walk marker", cycle);
                        errors = errors + 1;
                    end
                    for (int other = 0; other < RANDOM_KEYS; other++) begin
                        if (key_walked[other] > key_marked[other]) key_marked[other] = key_walked[other];
                        if (key_link[other] == log_link[index]) key_asks[other] = 0;
                    end
                    walk_outstanding = 1'b0;
                end
                if (log_kind[index] == RSP_XREQ && log_data[index][XR_TAG_LSB + 15]) begin
                    check_random_response(log_link[index], log_data[index]);
                end
            end
        end
    end

    task automatic check_random_response(input logic [1:0] link, input logic [XREQ_W-1:0] response);
        int          tag;
        int          key;
        logic [35:0] ppn;
        tag = int'(response[XR_TAG_LSB +: 15]);
        key = random_key_of_tag[tag];
        random_responses[tag] = random_responses[tag] + 1;
        key_asks[key] = 0;
        random_answered = random_answered + 1;
        answered_per_link[link] = answered_per_link[link] + 1;
        if (random_responses[tag] != 1) begin
            $display("ERROR cycle %0d: tag %h answered %0d times", cycle, tag, random_responses[tag]);
            errors = errors + 1;
        end
        if (link != key_link[key]) begin
            $display("ERROR cycle %0d: tag %h on the wrong link", cycle, tag);
            errors = errors + 1;
        end
        if (response[XR_STATUS_LSB +: 2] == STATUS_FAILED) begin
            random_failed = random_failed + 1;
            if (key_errors[key] == 0) begin
                $display("ERROR cycle %0d: tag %h failed without an error completion", cycle, tag);
                errors = errors + 1;
            end
        end else if (response[XR_STATUS_LSB +: 2] != STATUS_OK) begin
            $display("ERROR cycle %0d: tag %h status %0d", cycle, tag, response[XR_STATUS_LSB +: 2]);
            errors = errors + 1;
        end else begin
            ppn = response[XR_ADDR_LSB + 6 +: 36];
            if (ppn[25:0] != 26'(key) || ppn[27:26] != key_link[key]) begin
                $display("ERROR cycle %0d: tag %h translated by another key's entry %h", cycle, tag, ppn);
                errors = errors + 1;
            end
            if (int'(ppn[35:28]) < random_required[tag]) begin
                $display("ERROR cycle %0d: tag %h used generation %0d after the walk to %0d", cycle, tag, ppn[35:28], random_required[tag]);
                errors = errors + 1;
            end
        end
    endtask

    // Page of a link and lookup template that hashes to the given set
    function automatic logic [35:0] page_in_set(
        input logic [1:0]          link,
        input logic [LOOKUP_W-1:0] base,
        input logic [7:0]          target,
        input int                  skip
    );
        logic [LOOKUP_W-1:0] probe;
        int                  seen;
        probe = base;
        seen  = 0;
        page_in_set = '0;
        for (int step = 0; step < 200000; step++) begin
            probe[LK_PAGE_LSB +: 36] = base[LK_PAGE_LSB +: 36] + 36'(step);
            if (set_index(lookup_key(link, probe)) == target) begin
                if (seen == skip) begin
                    page_in_set = probe[LK_PAGE_LSB +: 36];
                    step = 200000;
                end
                seen = seen + 1;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    logic [LOOKUP_W-1:0] lookup_p;
    logic [LOOKUP_W-1:0] lookup_a;
    logic [LOOKUP_W-1:0] lookup_b;
    logic [LOOKUP_W-1:0] lookup_c;
    logic [LOOKUP_W-1:0] lookup_d;
    logic [LOOKUP_W-1:0] lookup_e;
    logic [LOOKUP_W-1:0] lookup_g;
    logic [LOOKUP_W-1:0] probe;
    logic [ATSCPL_W-1:0] completion;
    int                  mark;
    int                  found;
    int                  latency;
    int                  earlier;
    int                  seed;

    initial begin
        errors         = 0;
        cycle          = 0;
        seed           = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        void'($urandom(seed));
        quiet_random = $test$plusargs("quiet_random");
        input_credits  = BANK_QUEUE_DEPTH;
        fill_credits   = FILL_QUEUE_DEPTH;
        ready_count[0] = 0;
        slot_credits[0] = SLOTS_PER_LINK;
        slot_credits[1] = SLOTS_PER_LINK;
        slot_credits[2] = SLOTS_PER_LINK;
        slot_credits[3] = SLOTS_PER_LINK;
        random_phase    = 1'b0;
        slow_returns    = 1'b0;
        ready_count[1] = 0;
        ready_count[2] = 0;
        ready_count[3] = 0;
        grants_sent    = 0;
        ready_pulses   = 0;
        lookups_sent   = 0;
        releases       = 0;
        parks          = 0;
        corrected_events     = 0;
        uncorrectable_events = 0;
        parity_events        = 0;
        drop_events          = 0;
        return_owed    = 0;
        log_count      = 0;
        fill_head      = 0;
        fill_tail      = 0;
        send_head      = 0;
        send_tail      = 0;
        auto_grant     = 1'b1;
        ats_owed       = '0;
        ats_hold       = '0;
        rst_n          = 1'b0;
        req_valid      = 1'b0;
        req_op         = 1'b0;
        req_link       = '0;
        req_set        = '0;
        req_lookup     = '0;
        fil_valid      = 1'b0;
        fil_kind       = '0;
        fil_link       = '0;
        fil_set        = '0;
        fil_data       = '0;
        fil_ret_credit = 1'b0;
        fil_ats_credit = '0;

        // Reset and tag clear
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
        earlier = cycle;
        while (!crd_init_done) @(posedge clk);
        $display("tag clear took %0d cycles", cycle - earlier);
        check(cycle - earlier >= 256, "tag clear shorter than 256 sets");
        idle(2);

        // --------------------------------------------------------------------
        // 1. Miss, ATS request, fill, ready pulse, replay grant, hit
        // --------------------------------------------------------------------
        lookup_p = make_lookup(16'h0001, 8'h12, 1'b1, 20'h0abcd, 36'h0_1234_5678, 6'h15, 1'b0, 1'b0, 1'b0);
        mark = log_count;
        queue_lookup(2'd0, lookup_p);
        expect_ats(mark, 2'd0, lookup_p, 1'b1, 1'b0, "miss", found);
        check(parks == 1, "miss did not park");
        completion = make_completion(lookup_p, 36'h9_8765_4321, 1'b1, 1'b1, 1'b0, 1'b1, 2'd0, 1'b0);
        send_completion(2'd0, completion);
        expect_translation(mark, 2'd0, 16'h0001, STATUS_OK, {36'h9_8765_4321, 6'h15}, "replay after fill");
        check(ready_pulses == 1 && grants_sent == 1, "one ready pulse and one grant");
        found = -1;
        find_response(mark, RSP_XREQ, 2'd0, 16'h0001, '0, 10, found);
        if (found >= 0) check(log_data[found][XR_NOSNOOP] == 1'b1, "no-snoop bit");

        // --------------------------------------------------------------------
        // 2. Hit on the warm entry, latency from input to output register
        // --------------------------------------------------------------------
        idle(10);
        mark  = log_count;
        probe = lookup_p;
        probe[LK_TAG_LSB +: 16] = 16'h0002;
        probe[LK_OFFSET_LSB +: 6] = 6'h3f;
        queue_lookup(2'd0, probe);
        expect_translation(mark, 2'd0, 16'h0002, STATUS_OK, {36'h9_8765_4321, 6'h3f}, "warm hit");
        find_response(mark, RSP_XREQ, 2'd0, 16'h0002, '0, 10, found);
        if (found >= 0) begin
            latency = (log_cycle[found] - 1) - (send_cycle[send_head - 1] + 1);
            $display("hit latency, bank input register to bank output register: %0d cycles", latency);
            check(latency == 3, "hit latency is not three cycles");
        end

        // --------------------------------------------------------------------
        // 3. Walk clears the entry and sends its marker
        // --------------------------------------------------------------------
        mark = log_count;
        send_fill_command(FIL_WALK, 2'd0, 8'd0, make_invalidation(8'h12, 1'b1, 20'h0abcd, 36'h0_1234_5678, 6'd0, 1'b0));
        find_response(mark, RSP_DONE, 2'd0, '0, '0, 3000, found);
        check(found >= 0, "no walk marker");
        if (found >= 0) $display("walk marker after %0d cycles", log_cycle[found] - log_cycle[mark > 0 ? mark - 1 : 0]);
        mark  = log_count;
        probe = lookup_p;
        probe[LK_TAG_LSB +: 16] = 16'h0004;
        queue_lookup(2'd0, probe);
        expect_ats(mark, 2'd0, probe, 1'b1, 1'b0, "miss after walk", found);

        // A walk while the request is out marks the owner stale, so the
        // completion that follows is discarded and the request sent again
        mark = log_count;
        send_fill_command(FIL_WALK, 2'd0, 8'd0, make_invalidation(8'h55, 1'b0, 20'h0, 36'h0, 6'd0, 1'b0));
        find_response(mark, RSP_DONE, 2'd0, '0, '0, 3000, found);
        check(found >= 0, "no second walk marker");
        mark = log_count;
        completion = make_completion(probe, 36'h1_1111_1111, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0);
        send_completion(2'd0, completion);
        expect_ats(mark, 2'd0, probe, 1'b1, 1'b0, "request sent again after stale fill", found);
        check(ready_pulses == 1, "stale fill made a slot ready");
        completion = make_completion(probe, 36'h2_2222_2222, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0);
        send_completion(2'd0, completion);
        expect_translation(mark, 2'd0, 16'h0004, STATUS_OK, {36'h2_2222_2222, 6'h15}, "fill after stale discard");

        // Write needing a right not asked for: upgrade miss asks for both
        mark  = log_count;
        probe[LK_TAG_LSB +: 16] = 16'h0005;
        probe[LK_WRITE] = 1'b1;
        queue_lookup(2'd0, probe);
        expect_ats(mark, 2'd0, probe, 1'b0, 1'b1, "upgrade miss", found);
        completion = make_completion(probe, 36'h3_3333_3333, 1'b1, 1'b0, 1'b1, 1'b0, 2'd0, 1'b0);
        send_completion(2'd0, completion);
        expect_translation(mark, 2'd0, 16'h0005, STATUS_DENIED, 42'd0, "upgrade fill without write right");

        // Write right was asked for and refused: a hit with access denied
        mark = log_count;
        probe[LK_TAG_LSB +: 16] = 16'h0006;
        queue_lookup(2'd0, probe);
        expect_translation(mark, 2'd0, 16'h0006, STATUS_DENIED, 42'd0, "denied hit");
        expect_no_ats(mark, 2'd0, probe, "denied hit");
        probe[LK_TAG_LSB +: 16] = 16'h0007;
        probe[LK_WRITE] = 1'b0;
        probe[LK_EXEC] = 1'b1;
        queue_lookup(2'd0, probe);
        expect_translation(mark, 2'd0, 16'h0007, STATUS_OK, {36'h3_3333_3333, 6'h15}, "execute hit");

        // --------------------------------------------------------------------
        // 4. Error completion wakes the other parked lookup of the link and set
        // --------------------------------------------------------------------
        lookup_a = make_lookup(16'h0101, 8'h03, 1'b0, 20'h0, 36'h0_0000_4000, 6'h01, 1'b0, 1'b0, 1'b1);
        lookup_b = lookup_a;
        lookup_b[LK_TAG_LSB +: 16]  = 16'h0102;
        lookup_b[LK_PAGE_LSB +: 36] = same_set_page(2'd1, lookup_a, 1);
        check(set_index(lookup_key(2'd1, lookup_a)) == set_index(lookup_key(2'd1, lookup_b)), "pages in one set");
        mark = log_count;
        queue_lookup(2'd1, lookup_a);
        expect_ats(mark, 2'd1, lookup_a, 1'b1, 1'b0, "link 1 miss on A", found);
        queue_lookup(2'd1, lookup_b);
        expect_no_ats(mark, 2'd1, lookup_b, "second miss of the link in the set");
        earlier = ready_pulses;
        completion = make_completion(lookup_a, 36'h0, 1'b1, 1'b1, 1'b0, 1'b0, 2'd0, 1'b1);
        send_completion(2'd1, completion);
        expect_translation(mark, 2'd1, 16'h0101, STATUS_FAILED, 42'd0, "error completion");
        expect_ats(mark, 2'd1, lookup_b, 1'b1, 1'b0, "B asks after the error completion", found);
        check(ready_pulses - earlier == 2, "error completion made both slots ready");
        completion = make_completion(lookup_b, 36'h0_0000_0bbb, 1'b1, 1'b0, 1'b0, 1'b0, 2'd1, 1'b0);
        send_completion(2'd1, completion);
        expect_translation(mark, 2'd1, 16'h0102, STATUS_OK,
                           {(36'h0_0000_0bbb | (lookup_b[LK_PAGE_LSB +: 36] & 36'h1ff)), 6'h01}, "2 MB fill of B");

        // Not-present completion is never stored
        lookup_e = make_lookup(16'h0201, 8'h07, 1'b1, 20'h00042, 36'h0_0000_7777, 6'h02, 1'b0, 1'b0, 1'b0);
        mark = log_count;
        queue_lookup(2'd2, lookup_e);
        expect_ats(mark, 2'd2, lookup_e, 1'b1, 1'b0, "link 2 miss", found);
        completion = make_completion(lookup_e, 36'h5, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0);
        send_completion(2'd2, completion);
        expect_translation(mark, 2'd2, 16'h0201, STATUS_FAILED, 42'd0, "not-present completion");
        mark = log_count;
        lookup_e[LK_TAG_LSB +: 16] = 16'h0202;
        queue_lookup(2'd2, lookup_e);
        expect_ats(mark, 2'd2, lookup_e, 1'b1, 1'b0, "retry after not-present asks again", found);
        completion = make_completion(lookup_e, 36'h6, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0);
        send_completion(2'd2, completion);
        expect_translation(mark, 2'd2, 16'h0202, STATUS_OK, {36'h6, 6'h02}, "retry fill");

        // Completion with no pending way is dropped
        earlier = drop_events;
        send_completion(2'd3, make_completion(lookup_e, 36'h6, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0));
        idle(20);
        check(drop_events - earlier == 1, "unexpected completion dropped");

        // --------------------------------------------------------------------
        // 5. Fill with one and two injected translation bit errors
        // --------------------------------------------------------------------
        send_fill_command(FIL_INJECT, 2'd0, 8'd0, 112'h1);
        lookup_c = make_lookup(16'h0301, 8'h21, 1'b0, 20'h0, 36'h0_0000_c0de, 6'h0a, 1'b0, 1'b0, 1'b0);
        mark = log_count;
        queue_lookup(2'd3, lookup_c);
        expect_ats(mark, 2'd3, lookup_c, 1'b1, 1'b0, "miss earlier single-bit error", found);
        earlier = corrected_events;
        send_completion(2'd3, make_completion(lookup_c, 36'h0_0000_ccc4, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0));
        expect_translation(mark, 2'd3, 16'h0301, STATUS_OK, {36'h0_0000_ccc4, 6'h0a}, "single-bit error corrected");
        idle(4);
        check(corrected_events - earlier == 1, "corrected event");

        send_fill_command(FIL_INJECT, 2'd0, 8'd0, 112'h2);
        lookup_d = make_lookup(16'h0302, 8'h21, 1'b0, 20'h0, 36'h0_0000_d00d, 6'h0b, 1'b0, 1'b0, 1'b0);
        mark = log_count;
        queue_lookup(2'd3, lookup_d);
        expect_ats(mark, 2'd3, lookup_d, 1'b1, 1'b0, "miss earlier double-bit error", found);
        earlier = uncorrectable_events;
        mark = log_count;
        send_completion(2'd3, make_completion(lookup_d, 36'h0_0000_ddd0, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0));
        expect_ats(mark, 2'd3, lookup_d, 1'b1, 1'b0, "uncorrectable way asks again", found);
        idle(4);
        check(uncorrectable_events - earlier == 1, "uncorrectable event");
        send_completion(2'd3, make_completion(lookup_d, 36'h0_0000_ddd1, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0));
        expect_translation(mark, 2'd3, 16'h0302, STATUS_OK, {36'h0_0000_ddd1, 6'h0b}, "refill after uncorrectable");

        // --------------------------------------------------------------------
        // 6. Tag parity error on a pending way is repaired by its fill
        // --------------------------------------------------------------------
        send_fill_command(FIL_INJECT, 2'd0, 8'd0, 112'h4);
        lookup_g = make_lookup(16'h0401, 8'h44, 1'b1, 20'h00777, 36'h0_0000_6666, 6'h33, 1'b0, 1'b0, 1'b0);
        mark = log_count;
        queue_lookup(2'd0, lookup_g);
        expect_ats(mark, 2'd0, lookup_g, 1'b1, 1'b0, "miss with tag error", found);
        probe = lookup_g;
        probe[LK_TAG_LSB +: 16] = 16'h0402;
        queue_lookup(2'd0, probe);
        expect_no_ats(found + 1, 2'd0, lookup_g, "lookup behind a pending way with a parity error");
        earlier = parity_events;
        send_completion(2'd0, make_completion(lookup_g, 36'h0_0000_0777, 1'b1, 1'b1, 1'b0, 1'b0, 2'd0, 1'b0));
        expect_translation(mark, 2'd0, 16'h0401, STATUS_OK, {36'h0_0000_0777, 6'h33}, "owner after repair");
        expect_translation(mark, 2'd0, 16'h0402, STATUS_OK, {36'h0_0000_0777, 6'h33}, "second lookup after repair");
        check(parity_events - earlier == 1, "parity repair event");

        // --------------------------------------------------------------------
        // 7. Same key twice back to back: one request, two answers
        // --------------------------------------------------------------------
        $display("cycle %0d: same key twice", cycle);
        lookup_p = make_lookup(16'h0501, 8'h61, 1'b0, 20'h0, 36'h0_0005_0501, 6'h05, 1'b0, 1'b0, 1'b0);
        probe    = lookup_p;
        probe[LK_TAG_LSB +: 16] = 16'h0502;
        mark = log_count;
        queue_lookup(2'd1, lookup_p);
        queue_lookup(2'd1, probe);
        expect_ats(mark, 2'd1, lookup_p, 1'b1, 1'b0, "same key twice", found);
        expect_no_ats(found + 1, 2'd1, lookup_p, "second lookup of the same key");
        send_completion(2'd1, make_completion(lookup_p, 36'h0_0000_0501, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0));
        expect_translation(mark, 2'd1, 16'h0501, STATUS_OK, {36'h0_0000_0501, 6'h05}, "first of same key");
        expect_translation(mark, 2'd1, 16'h0502, STATUS_OK, {36'h0_0000_0501, 6'h05}, "second of same key");

        // --------------------------------------------------------------------
        // 8. Every way of a set pending, one per link, and a fifth miss
        // --------------------------------------------------------------------
        $display("cycle %0d: every way pending", cycle);
        lookup_a = make_lookup(16'h0601, 8'h71, 1'b0, 20'h0, 36'h0_0070_0000, 6'h06, 1'b0, 1'b0, 1'b0);
        mark = log_count;
        for (int link = 0; link < 4; link++) begin
            probe = lookup_a;
            probe[LK_TAG_LSB +: 16]  = 16'h0610 + 16'(link);
            probe[LK_PAGE_LSB +: 36] = page_in_set(2'(link), lookup_a, 8'h5a, 0);
            queue_lookup(2'(link), probe);
            expect_ats(mark, 2'(link), probe, 1'b1, 1'b0, "way pending per link", found);
        end
        probe = lookup_a;
        probe[LK_TAG_LSB +: 16]  = 16'h0620;
        probe[LK_PAGE_LSB +: 36] = page_in_set(2'd0, lookup_a, 8'h5a, 1);
        queue_lookup(2'd0, probe);
        expect_no_ats(mark, 2'd0, probe, "fifth miss in a set of pending ways");
        for (int link = 0; link < 4; link++) begin
            lookup_b = lookup_a;
            lookup_b[LK_PAGE_LSB +: 36] = page_in_set(2'(link), lookup_a, 8'h5a, 0);
            send_completion(2'(link), make_completion(lookup_b, 36'h0_0000_0610 + 36'(link), 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0));
            expect_translation(mark, 2'(link), 16'h0610 + 16'(link), STATUS_OK, {36'h0_0000_0610 + 36'(link), 6'h06}, "pending way filled");
        end
        expect_ats(mark, 2'd0, probe, 1'b1, 1'b0, "fifth miss asks after the fill", found);
        send_completion(2'd0, make_completion(probe, 36'h0_0000_0620, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0));
        expect_translation(mark, 2'd0, 16'h0620, STATUS_OK, {36'h0_0000_0620, 6'h06}, "fifth miss filled");

        // --------------------------------------------------------------------
        // 9. A filled owner keeps its way until its replay; a walk releases it
        // --------------------------------------------------------------------
        $display("cycle %0d: filled owner", cycle);
        lookup_a = make_lookup(16'h0701, 8'h72, 1'b0, 20'h0, 36'h0_0072_0000, 6'h07, 1'b0, 1'b1, 1'b0);
        mark = log_count;
        queue_lookup(2'd2, lookup_a);
        expect_ats(mark, 2'd2, lookup_a, 1'b1, 1'b1, "executing miss", found);
        send_completion(2'd2, make_completion(lookup_a, 36'h0_0000_0701, 1'b1, 1'b1, 1'b0, 1'b0, 2'd0, 1'b0));
        expect_translation(mark, 2'd2, 16'h0701, STATUS_DENIED, 42'd0, "owner answered without execute right");
        expect_no_ats(found + 1, 2'd2, lookup_a, "no second request for the refused right");

        // Hold the replay back, so the fill leaves a filled owner
        lookup_b = lookup_a;
        lookup_b[LK_TAG_LSB +: 16]  = 16'h0702;
        lookup_b[LK_PAGE_LSB +: 36] = 36'h0_0072_1000;
        lookup_b[LK_EXEC]           = 1'b0;
        mark = log_count;
        queue_lookup(2'd2, lookup_b);
        expect_ats(mark, 2'd2, lookup_b, 1'b1, 1'b0, "miss before the held replay", found);
        auto_grant = 1'b0;
        send_completion(2'd2, make_completion(lookup_b, 36'h0_0000_0702, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0));
        idle(20);
        check(dut.u_slots.slot_filled != '0, "fill leaves a filled owner");

        // Another lookup of the key hits the filled way
        probe = lookup_b;
        probe[LK_TAG_LSB +: 16] = 16'h0703;
        queue_lookup(2'd2, probe);
        idle(20);
        expect_translation(mark, 2'd2, 16'h0703, STATUS_OK, {36'h0_0000_0702, 6'h07}, "hit on a filled way");

        // A walk of the page clears the way and releases the owner
        mark = log_count;
        send_fill_command(FIL_WALK, 2'd2, 8'd0, make_invalidation(8'h72, 1'b0, 20'h0, 36'h0_0072_1000, 6'd0, 1'b0));
        find_response(mark, RSP_DONE, 2'd2, '0, '0, 3000, found);
        check(found >= 0, "walk marker over a filled way");
        check(dut.u_slots.slot_filled == '0, "walk released the filled owner");
        auto_grant = 1'b1;
        expect_ats(mark, 2'd2, lookup_b, 1'b1, 1'b0, "released owner asks again", found);
        send_completion(2'd2, make_completion(lookup_b, 36'h0_0000_0712, 1'b1, 1'b0, 1'b0, 1'b0, 2'd0, 1'b0));
        expect_translation(mark, 2'd2, 16'h0702, STATUS_OK, {36'h0_0000_0712, 6'h07}, "owner after the walk");
        check(dut.u_slots.slot_owner == '0, "owner released after its replay");

        // --------------------------------------------------------------------
        // 10. Random traffic with host delays, errors, walks and injections
        // --------------------------------------------------------------------
        $display("cycle %0d: random traffic", cycle);
        idle(20);
        for (int key = 0; key < RANDOM_KEYS; key++) begin
            key_link[key]       = 2'(key % 4);
            key_generation[key] = 1;
            key_marked[key]     = 0;
            key_walked[key]     = 0;
            key_errors[key]     = 0;
            key_asks[key]       = 0;
            key_lookup[key]     = make_lookup(16'h0, 8'ha0 + 8'(key % 4), 1'b1, 20'h00100 + 20'(key % 4),
                                              36'h0_00a0_0000, 6'h00, 1'b0, 1'b0, 1'(key % 3 == 0));
            // Half of the keys of a link crowd into one set
            if (key % 8 < 4) begin
                key_lookup[key][LK_PAGE_LSB +: 36] = 36'h0_00a0_0000 + 36'(key);
            end else begin
                key_lookup[key][LK_PAGE_LSB +: 36] = page_in_set(key_link[key], key_lookup[key], 8'h33, key / 4);
            end
        end
        random_sent      = 0;
        worst_asks       = 0;
        random_answered  = 0;
        random_failed    = 0;
        random_walks     = 0;
        host_index       = log_count;
        walk_outstanding = 1'b0;
        random_phase     = 1'b1;
        slow_returns     = 1'b1;
        for (int link = 0; link < 4; link++) begin
            answered_per_link[link] = 0;
        end
        while (random_sent < 3000) begin
            @(posedge clk);
            // Link 0's host stops granting ATS credits for a while
            if (random_sent == 1000 && ats_hold == '0) begin
                ats_hold = 4'b0001;
                for (int link = 0; link < 4; link++) begin
                    answered_per_link[link] = 0;
                end
                $display("cycle %0d: link 0 ATS credits held", cycle);
            end
            if (random_sent == 2000 && ats_hold != '0) begin
                $display("cycle %0d: link 0 ATS credits released, answers meanwhile %0d %0d %0d %0d", cycle,
                         answered_per_link[0], answered_per_link[1], answered_per_link[2], answered_per_link[3]);
                check(answered_per_link[1] > 100 && answered_per_link[2] > 100 && answered_per_link[3] > 100,
                      "other links progress while link 0 has no ATS credit");
                ats_hold = '0;
            end
            if ($urandom_range(1, 0) == 0 && (send_tail - send_head) < 4) begin
                int key;
                key   = $urandom_range(RANDOM_KEYS - 1, 0);
                // The ingress queues each link apart; this driver has one queue,
                // so a link whose slots run out is not offered
                if (slot_credits[key_link[key]] < 5) begin
                    key = (key / 4) * 4 + 1 + $urandom_range(2, 0);
                end
                probe = key_lookup[key];
                probe[LK_TAG_LSB +: 16]   = 16'h8000 + 16'(random_sent);
                probe[LK_OFFSET_LSB +: 6] = 6'($urandom_range(63, 0));
                probe[LK_WRITE]           = ($urandom_range(3, 0) == 0);
                probe[LK_EXEC]            = ($urandom_range(7, 0) == 0);
                random_key_of_tag[random_sent] = key;
                random_responses[random_sent]  = 0;
                random_required[random_sent]   = 0;
                queue_lookup(key_link[key], probe);
                random_sent = random_sent + 1;
            end
            if (!quiet_random && !walk_outstanding && $urandom_range(299, 0) == 0) begin
                int          key;
                logic [5:0]  range;
                logic [35:0] page;
                key   = $urandom_range(RANDOM_KEYS - 1, 0);
                range = ($urandom_range(2, 0) == 0) ? 6'd40 : 6'($urandom_range(1, 0) * 3);
                page  = key_lookup[key][LK_PAGE_LSB +: 36];
                for (int other = 0; other < RANDOM_KEYS; other++) begin
                    if (key_link[other] == key_link[key]
                        && (range >= 6'd36 || (key_lookup[other][LK_PAGE_LSB +: 36] >> range) == (page >> range))) begin
                        key_generation[other] = key_generation[other] + 1;
                        key_walked[other]     = key_generation[other];
                    end
                end
                walk_outstanding = 1'b1;
                walk_link_random = key_link[key];
                random_walks     = random_walks + 1;
                push_fill_command(FIL_WALK, key_link[key], 8'd0,
                                  make_invalidation(key_lookup[key][LK_FUNC_LSB +: 8], 1'b1,
                                                    key_lookup[key][LK_PASID_LSB +: 20], page, range, 1'b0),
                                  cycle);
            end
            if (!quiet_random && $urandom_range(499, 0) == 0) begin
                push_fill_command(FIL_INJECT, 2'd0, 8'd0, 112'($urandom_range(7, 1)), cycle);
            end
        end
        earlier = cycle;
        while ((random_answered < random_sent || walk_outstanding) && cycle - earlier < 20000) begin
            @(posedge clk);
        end
        $display("random phase: %0d lookups, %0d answered, %0d failed by error completions, %0d walks, at most %0d requests of a key between answers",
                 random_sent, random_answered, random_failed, random_walks, worst_asks);
        check(random_answered == random_sent, "every random lookup answered");
        slow_returns = 1'b0;

        // --------------------------------------------------------------------
        // End: every credit back
        // --------------------------------------------------------------------
        idle(50);
        check(input_credits == BANK_QUEUE_DEPTH, "input queue credits");
        check(fill_credits == FILL_QUEUE_DEPTH, "fill queue credits");
        check(ready_pulses == grants_sent, "every ready pulse granted");
        check(releases == lookups_sent, "one release per lookup");
        check(slot_credits[0] + slot_credits[1] + slot_credits[2] + slot_credits[3] == 4 * SLOTS_PER_LINK, "waiting slot credits");
        check(dut.u_slots.slot_owner == '0, "no owner left");
        check(dut.u_return_credit.count == 3'(RETURN_DEPTH), "return credits");
        check(dut.u_ats.credit == 4'hf, "ATS credits");
        check(dut.u_slots.slot_valid == '0, "waiting slots empty");

        $display("lookups %0d, grants %0d, parks %0d, responses logged %0d", lookups_sent, grants_sent, parks, log_count);
        if (errors == 0) begin
            $display("PASS atc_bank_unit_tb");
        end else begin
            $display("FAIL atc_bank_unit_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #300000;
        $display("FAIL atc_bank_unit_tb: timeout");
        $finish;
    end

endmodule
