// ============================================================================
// atc_link_host.sv: link controller and host emulation for one link
// ============================================================================

`timescale 1ns / 1ps

package atc_link_pkg;

    import atc_tb_pkg::*;
    import atc_ref_pkg::*;

    typedef struct {
        bit            is_inval;
        logic [111:0]  data;
        int            build;
        longint        ready_at;
        bit            held;
        key_t          key;
        bit            solicited;
        bit            asked_write;
        bit            asked_exec;
        int            itag;
    } host_message_t;

    class atc_link_host;

        int           link;
        atc_ref_model model;
        atc_random    rng;

        // ------------------------------------------------------------------------
        // Policy
        // ------------------------------------------------------------------------
        int np_limit      = 4;
        int np_budget     = -1;
        int p_limit       = 2;
        int delay_min     = 6;
        int delay_max     = 30;
        int ready_percent = 100;
        bit overtake      = 0;
        bit hold_all      = 0;
        bit hold_key[key_t];
        bit registered_credit = 0;

        // ------------------------------------------------------------------------
        // State
        // ------------------------------------------------------------------------
        int            cpl_credits;
        bit            credit_stage;
        int            np_held;
        int            p_held;
        bit            np_pulse;
        bit            p_pulse;
        bit            credits_started;
        bit            ready_now;
        bit            xreq_waiting;
        bit            xreq_ready_sent;
        logic [79:0]   xreq_waiting_data;
        host_message_t queue[$];

        // ------------------------------------------------------------------------
        // Outputs for the next edge
        // ------------------------------------------------------------------------
        bit            out_cpl_valid;
        logic [111:0]  out_cpl_data;

        // ------------------------------------------------------------------------
        // Observations
        // ------------------------------------------------------------------------
        int            request_count[key_t];
        ats_request_t  requests_of[key_t][$];
        int            inval_done_order[$];
        longint        cpl_left[key_t];
        longint        xreq_transfers;
        int            last_status;
        longint        last_accepted;
        longint        last_inval_done;
        longint        last_inval_sent;
        bit            watch_tag[logic [15:0]];
        logic [79:0]   watched_xreq[logic [15:0]];

        function new(int link_index, atc_ref_model reference, logic [63:0] seed);
            link  = link_index;
            model = reference;
            rng   = new(seed ^ 64'(link_index * 7919));
            xreq_transfers  = 0;
            last_inval_done = -1;
            last_inval_sent = -1;
            reset();
        endfunction

        // The controller is reset with the core
        function void reset();
            queue.delete();
            hold_key.delete();
            hold_all          = 0;
            cpl_credits       = 0;
            credit_stage      = 0;
            np_held           = 0;
            p_held            = 0;
            np_pulse          = 0;
            p_pulse           = 0;
            credits_started   = 0;
            ready_now         = 0;
            xreq_waiting      = 0;
            xreq_ready_sent   = 0;
            xreq_waiting_data = '0;
            out_cpl_valid     = 0;
            out_cpl_data      = '0;
            last_status       = -1;
            last_accepted     = -1;
        endfunction

        function bit idle();
            return queue.size() == 0;
        endfunction

        // ========================================================================
        // Host actions
        // ========================================================================
        function void release_key(key_t key, longint cycle);
            if (hold_key.exists(key))
                hold_key.delete(key);
            foreach (queue[i]) begin
                if (!queue[i].is_inval && queue[i].key == key) begin
                    queue[i].held = 0;
                    if (queue[i].ready_at > cycle)
                        queue[i].ready_at = cycle;
                end
            end
        endfunction

        function void release_all(longint cycle);
            hold_all = 0;
            hold_key.delete();
            foreach (queue[i]) begin
                queue[i].held = 0;
                if (queue[i].ready_at > cycle)
                    queue[i].ready_at = cycle;
            end
        endfunction

        function int held_count();
            int count;
            count = 0;
            foreach (queue[i])
                if (queue[i].held)
                    count++;
            return count;
        endfunction

        function int invalidate(page_key_t fields, logic [5:0] range, logic all_pasids, longint cycle);
            host_message_t message;
            inval_t        inv;
            inv = model.new_invalidation(link, fields.func, fields.pasid_valid, fields.pasid,
                                         fields.page, range, all_pasids);
            message             = '{default: 0};
            message.is_inval    = 1;
            message.data        = inv;
            message.ready_at    = cycle;
            message.itag        = int'(inv.itag);
            queue.push_back(message);
            return int'(inv.itag);
        endfunction

        // A completion that answers no request: the cache must drop and count it
        function void send_unsolicited(page_key_t fields, longint cycle);
            host_message_t message;
            ats_request_t  request;
            completion_t   cpl;
            int            build;
            request             = '0;
            request.func        = fields.func;
            request.pasid_valid = fields.pasid_valid;
            request.pasid       = fields.pasid;
            request.priv        = fields.priv;
            request.page        = fields.page;
            request.exec        = 1'b1;
            cpl = model.build_completion(link, request, build);
            message             = '{default: 0};
            message.data        = cpl;
            message.build       = build;
            message.ready_at    = cycle;
            message.key         = make_key(link, fields);
            message.solicited   = 0;
            queue.push_back(message);
        endfunction

        function void take_request(logic [71:0] data, longint cycle);
            ats_request_t  request;
            host_message_t message;
            completion_t   cpl;
            int            build;
            key_t          key;
            request = data;
            key = {link[1:0], request.func, request.pasid_valid, request.pasid, request.priv, request.page};
            model.request_seen(link, request, cycle);
            cpl = model.build_completion(link, request, build);
            message             = '{default: 0};
            message.data        = cpl;
            message.build       = build;
            message.key         = key;
            message.solicited   = 1;
            message.asked_write = !request.no_write;
            message.asked_exec  = request.exec;
            message.held        = hold_all || hold_key.exists(key);
            message.ready_at    = cycle + longint'(rng.range(delay_min, delay_max));
            queue.push_back(message);
            if (!request_count.exists(key))
                request_count[key] = 0;
            request_count[key]++;
            requests_of[key].push_back(request);
        endfunction

        function int requests_for(key_t key);
            return request_count.exists(key) ? request_count[key] : 0;
        endfunction

        // A completion never passes an earlier invalidation; an invalidation passes
        // earlier completions only when the host lets posted messages overtake
        function int pick(longint cycle);
            bit seen_inval;
            bit seen_any;
            seen_inval = 0;
            seen_any   = 0;
            foreach (queue[i]) begin
                bit due;
                due = !queue[i].held && queue[i].ready_at <= cycle;
                if (queue[i].is_inval) begin
                    if (due && !seen_inval && (!seen_any || overtake))
                        return i;
                    seen_inval = 1;
                end else if (due && !seen_inval) begin
                    return i;
                end
                seen_any = 1;
            end
            return -1;
        endfunction

        // ========================================================================
        // One clock edge: sample the port, then choose the next drive
        // ========================================================================
        function void step(longint cycle, bit xreq_valid, logic [79:0] xreq_data,
                           bit ats_valid, logic [71:0] ats_data, bit cpl_credit);
            int index;
            int credits_in;

            // Translated requests
            last_status = -1;
            if (xreq_waiting) begin
                if (!xreq_valid)
                    bench_fail($sformatf("link %0d: xreq_valid dropped before the transfer", link));
                else if (xreq_data != xreq_waiting_data)
                    bench_fail($sformatf("link %0d: xreq_data changed while stalled", link));
            end
            if (xreq_valid && xreq_ready_sent) begin
                if (bench_trace)
                    $display("trace %0d: link %0d xreq %020h", cycle, link, xreq_data);
                last_status = model.check_xreq(link, xreq_data, cycle, last_accepted);
                xreq_transfers++;
                if (watch_tag.exists(xreq_data[15:0]))
                    watched_xreq[xreq_data[15:0]] = xreq_data;
            end
            xreq_waiting      = xreq_valid && !xreq_ready_sent;
            xreq_waiting_data = xreq_data;

            // Outbound requests, checked against the credits granted up to the last edge
            if (ats_valid) begin
                if (bench_trace)
                    $display("trace %0d: link %0d atsreq %018h", cycle, link, ats_data);
                if (ats_data[0] == 1'b0) begin
                    if (np_held == 0)
                        bench_fail($sformatf("link %0d: translation request without an np credit", link));
                    else
                        np_held--;
                    take_request(ats_data, cycle);
                end else begin
                    int itag;
                    if (p_held == 0)
                        bench_fail($sformatf("link %0d: invalidation completion without a p credit", link));
                    else
                        p_held--;
                    model.inval_done(link, ats_data, cycle, itag);
                    inval_done_order.push_back(itag);
                    last_inval_done = cycle;
                end
            end
            if (np_pulse)
                np_held++;
            if (p_pulse)
                p_held++;

            // Inbound credits. A registered credit is used one cycle later, as by
            // the controller of the specification's inbound loop.
            credits_in   = int'(credit_stage) + int'(cpl_credit && !registered_credit);
            credit_stage = cpl_credit && registered_credit;
            if (credits_in > 0) begin
                cpl_credits += credits_in;
                credits_started = 1;
                if (cpl_credits > INBOUND_DEPTH)
                    bench_fail($sformatf("link %0d: %0d atscpl credits outstanding, more than %0d",
                                         link, cpl_credits, INBOUND_DEPTH));
            end

            // Completions and invalidations
            out_cpl_valid = 0;
            if (cpl_credits > 0) begin
                index = pick(cycle);
                if (index >= 0) begin
                    host_message_t message;
                    message = queue[index];
                    queue.delete(index);
                    cpl_credits--;
                    out_cpl_valid = 1;
                    out_cpl_data  = message.data;
                    if (bench_trace)
                        $display("trace %0d: link %0d atscpl %028h", cycle + 1, link, message.data);
                    if (message.is_inval) begin
                        model.inval_sent(link, message.itag, cycle + 1);
                        last_inval_sent = cycle + 1;
                    end else begin
                        cpl_left[message.key] = cycle + 1;
                        model.completion_sent(link, completion_t'(message.data), message.build,
                                              message.asked_write, message.asked_exec,
                                              message.solicited, cycle + 1);
                    end
                end
            end

            // Outbound credits start once the cache has left reset. A budget
            // of zero or more is the number of np credits still to be granted.
            np_pulse = credits_started && np_held < np_limit && np_budget != 0;
            if (np_pulse && np_budget > 0)
                np_budget--;
            p_pulse  = credits_started && p_held < p_limit;

            // Back-pressure
            if (ready_percent >= 100)
                ready_now = 1;
            else if (ready_percent <= 0)
                ready_now = 0;
            else
                ready_now = rng.chance(ready_percent);
            xreq_ready_sent = ready_now;
        endfunction

    endclass

endpackage
