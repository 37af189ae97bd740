// ============================================================================
// atc_ref_model.sv: port-level reference model of the cache
// ============================================================================

`timescale 1ns / 1ps

package atc_ref_pkg;

    import atc_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------
    localparam logic [1:0] PAGE_MAPPED = 2'd0;
    localparam logic [1:0] PAGE_ERROR  = 2'd1;
    localparam logic [1:0] PAGE_ABSENT = 2'd2;

    typedef struct packed {
        logic [1:0] kind;
        logic [1:0] size;
        logic       r;
        logic       w;
        logic       x;
        logic       u;
        logic       n;
        logic       g;
    } page_attr_t;

    typedef struct {
        lookup_t lookup;
        longint  accepted;
    } lookup_rec_t;

    typedef struct {
        completion_t cpl;
        int          build;
        longint      sent;
        bit          asked_write;
        bit          asked_exec;
        bit          failed;
    } cpl_rec_t;

    typedef struct {
        inval_t inv;
        int     build;
        longint sent;
        longint done;
        bit     live;
    } inval_rec_t;

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------
    class atc_ref_model;

        int num_banks = 8;

        // Host page tables
        page_attr_t override_attr[logic [68:0]];
        int         pct_large    [NUM_LINKS];
        int         pct_error    [NUM_LINKS];
        int         pct_absent   [NUM_LINKS];
        int         pct_readonly [NUM_LINKS];
        int         pct_noexec   [NUM_LINKS];
        int         pct_untrans  [NUM_LINKS];
        int         build_count  [NUM_LINKS];
        inval_rec_t invals       [NUM_LINKS][$];
        int         next_itag    [NUM_LINKS];

        // Scoreboard
        lookup_rec_t pending[NUM_LINKS][logic [15:0]];
        cpl_rec_t    history[key_t][$];
        longint      request_log[logic [12:0]][$];
        int          host_outstanding[logic [12:0]];

        // Requests of one key since it was last answered or its link invalidated.
        // An upgrade, an eviction before the replay or an error adds one each, so
        // a key asked for this often without an answer is thrashing.
        int          asked_unanswered[key_t];
        int          thrash_limit = 5;

        // Latest acceptance among the answered lookups of each link and bank,
        // by answer cycle. Lookups of one link to one bank read the tags in
        // order, so one accepted earlier than an answered lookup had read them
        // before that answer.
        bit          late_check = 1;
        longint      frontier_time     [NUM_LINKS][MAX_BANKS][$];
        longint      frontier_accepted [NUM_LINKS][MAX_BANKS][$];
        longint      set_answered      [logic [12:0]];

        // Statistics and expected counters
        longint answered        [NUM_LINKS];
        longint accepted_total  [NUM_LINKS];
        longint requests        [NUM_LINKS];
        longint lost_to_reset;
        longint status_count    [4];
        int     expected_dropped[NUM_LINKS];
        int     expected_corrected;
        int     expected_uncorrectable;
        int     expected_parity;

        function new();
            for (int l = 0; l < NUM_LINKS; l++) begin
                pct_large[l]        = 0;
                pct_error[l]        = 0;
                pct_absent[l]       = 0;
                pct_readonly[l]     = 0;
                pct_noexec[l]       = 0;
                pct_untrans[l]      = 0;
                build_count[l]      = 0;
                next_itag[l]        = 0;
                answered[l]         = 0;
                accepted_total[l]   = 0;
                requests[l]         = 0;
                expected_dropped[l] = 0;
            end
            for (int s = 0; s < 4; s++)
                status_count[s] = 0;
            lost_to_reset          = 0;
            expected_corrected     = 0;
            expected_uncorrectable = 0;
            expected_parity        = 0;
        endfunction

        function logic [12:0] link_set(key_t key);
            return {key[67:66], 3'(key_bank(key, num_banks)), key_set(key)};
        endfunction

        // ====================================================================
        // Host page tables
        // ====================================================================
        function logic [68:0] override_key(int link, page_key_t fields, logic [1:0] size);
            logic [35:0] aligned;
            aligned = fields.page & ~size_mask(size);
            return {size, link[1:0], fields.func, fields.pasid_valid, fields.pasid, aligned};
        endfunction

        function void set_page(int link, page_key_t fields, page_attr_t attr);
            override_attr[override_key(link, fields, attr.size)] = attr;
        endfunction

        function void clear_page(int link, page_key_t fields, logic [1:0] size);
            logic [68:0] index;
            index = override_key(link, fields, size);
            if (override_attr.exists(index))
                override_attr.delete(index);
        endfunction

        function page_attr_t page_attributes(int link, page_key_t fields);
            page_attr_t  attr;
            logic [63:0] hash;
            logic [63:0] base_hash;
            logic [35:0] base;
            for (int s = 0; s < 4; s++) begin
                logic [68:0] index;
                index = override_key(link, fields, 2'(s));
                if (override_attr.exists(index))
                    return override_attr[index];
            end
            base_hash = mix64({link[1:0], fields.func, fields.pasid_valid, fields.pasid, 33'h0});
            hash      = mix64(base_hash ^ 64'(fields.page >> 9));
            attr.size = (hash[15:0] % 100 < 16'(pct_large[link])) ? 2'd1 : 2'd0;
            base      = fields.page & ~size_mask(attr.size);
            hash      = mix64(base_hash ^ {26'h0, attr.size, base});
            attr.kind = PAGE_MAPPED;
            if (hash[9:0] % 1000 < 10'(pct_error[link] * 10))
                attr.kind = PAGE_ERROR;
            else if (hash[19:10] % 1000 < 10'(pct_absent[link] * 10))
                attr.kind = PAGE_ABSENT;
            attr.r = 1'b1;
            attr.w = (hash[31:24] % 100) >= 8'(pct_readonly[link]);
            attr.x = (hash[39:32] % 100) >= 8'(pct_noexec[link]);
            attr.u = (hash[47:40] % 100) <  8'(pct_untrans[link]);
            attr.n = hash[48];
            attr.g = hash[49];
            return attr;
        endfunction

        function bit covers(inval_t inv, logic [7:0] func, logic pasid_valid,
                            logic [19:0] pasid, logic [35:0] page, int bits);
            int k;
            if (inv.func != func)
                return 0;
            if (!inv.all_pasids && (inv.pasid_valid != pasid_valid || inv.pasid != pasid))
                return 0;
            k = (int'(inv.range) > bits) ? int'(inv.range) : bits;
            if (k >= 36)
                return 1;
            return (page >> k) == (inv.page >> k);
        endfunction

        // Every invalidation the host has built remaps the pages it covers
        function int page_version(int link, page_key_t fields, logic [1:0] size);
            int version;
            version = 0;
            foreach (invals[link][i]) begin
                if (covers(invals[link][i].inv, fields.func, fields.pasid_valid, fields.pasid,
                           fields.page, size_bits(size)))
                    version++;
            end
            return version;
        endfunction

        function logic [35:0] page_ppn(int link, page_key_t fields, logic [1:0] size);
            logic [35:0] base;
            logic [63:0] hash;
            base = fields.page & ~size_mask(size);
            hash = mix64({link[1:0], fields.func, fields.pasid_valid, fields.pasid, 33'h1});
            hash = mix64(hash ^ {26'h0, size, base} ^ (64'(page_version(link, fields, size)) << 40));
            return hash[35:0] & ~size_mask(size);
        endfunction

        // Completion for a translation request, fixed when the host builds it
        function completion_t build_completion(int link, ats_request_t request, output int build);
            completion_t cpl;
            page_attr_t  attr;
            page_key_t   fields;
            fields.func        = request.func;
            fields.pasid_valid = request.pasid_valid;
            fields.pasid       = request.pasid;
            fields.priv        = request.priv;
            fields.page        = request.page;
            attr               = page_attributes(link, fields);
            cpl                = '0;
            cpl.kind           = 1'b0;
            cpl.func           = request.func;
            cpl.pasid_valid    = request.pasid_valid;
            cpl.pasid          = request.pasid;
            cpl.priv           = request.priv;
            cpl.page           = request.page;
            if (attr.kind == PAGE_ERROR) begin
                cpl.error = 1'b1;
            end else if (attr.kind == PAGE_MAPPED) begin
                cpl.size         = attr.size;
                cpl.ppn          = page_ppn(link, fields, attr.size);
                cpl.r            = attr.r;
                cpl.w            = attr.w & ~request.no_write;
                cpl.exe          = attr.x & request.exec;
                cpl.untranslated = attr.u;
                cpl.no_snoop     = attr.n;
                cpl.global_page      = attr.g;
            end
            build_count[link]++;
            build = build_count[link];
            return cpl;
        endfunction

        // ====================================================================
        // Lookups and translated requests
        // ====================================================================
        function bit is_pending(int link, logic [15:0] tag);
            return pending[link].exists(tag);
        endfunction

        function int outstanding_of(key_t key);
            int          count;
            logic [15:0] tag;
            count = 0;
            if (pending[key[67:66]].first(tag)) begin
                do begin
                    if (lookup_key(int'(key[67:66]), pending[key[67:66]][tag].lookup) == key)
                        count++;
                end while (pending[key[67:66]].next(tag));
            end
            return count;
        endfunction

        function int pending_count(int link);
            return pending[link].num();
        endfunction

        function int pending_total();
            int total;
            total = 0;
            for (int l = 0; l < NUM_LINKS; l++)
                total += pending[l].num();
            return total;
        endfunction

        function void accept(int link, lookup_t lookup, longint cycle);
            lookup_rec_t entry;
            if (pending[link].exists(lookup.tag)) begin
                bench_fail($sformatf("link %0d: lookup tag %04h accepted while outstanding", link, lookup.tag));
                return;
            end
            if (bench_trace)
                $display("trace %0d: link %0d lookup %023h", cycle, link, lookup);
            entry.lookup = lookup;
            entry.accepted = cycle;
            pending[link][lookup.tag] = entry;
            accepted_total[link]++;
        endfunction

        function xreq_t expected_xreq(lookup_t lookup, completion_t cpl);
            xreq_t       expect_x;
            logic [35:0] ppn;
            expect_x          = '0;
            expect_x.tag      = lookup.tag;
            expect_x.func     = lookup.func;
            expect_x.write    = lookup.write;
            expect_x.exec     = lookup.exec;
            expect_x.priv     = lookup.priv;
            if ((lookup.write ? !cpl.w : !cpl.r) || (lookup.exec && !cpl.exe))
                expect_x.status = STATUS_DENIED;
            else if (cpl.untranslated)
                expect_x.status = STATUS_UNTRANSL;
            else
                expect_x.status = STATUS_OK;
            if (expect_x.status == STATUS_OK) begin
                ppn               = cpl.ppn | (lookup.page & size_mask(cpl.size));
                expect_x.addr     = {ppn, lookup.offset};
                expect_x.no_snoop = cpl.no_snoop;
            end
            return expect_x;
        endfunction

        // An invalidation kills a translation once its completion has been sent
        function bit killed(int link, cpl_rec_t entry, longint cycle);
            foreach (invals[link][i]) begin
                inval_rec_t inv;
                inv = invals[link][i];
                if (inv.done >= 0 && inv.done <= cycle && inv.build > entry.build &&
                    covers(inv.inv, entry.cpl.func, entry.cpl.pasid_valid, entry.cpl.pasid,
                           entry.cpl.page, size_bits(entry.cpl.size)))
                    return 1;
            end
            return 0;
        endfunction

        function bit translation_allowed(int link, key_t key, lookup_t lookup, xreq_t seen,
                                         longint cycle, output string detail);
            cpl_rec_t candidates[$];
            detail = "";
            if (!history.exists(key)) begin
                detail = "no completion was sent for the key";
                return 0;
            end
            candidates = history[key];
            foreach (candidates[i]) begin
                cpl_rec_t entry;
                xreq_t    expect_x;
                entry = candidates[i];
                if (entry.failed || entry.sent >= cycle)
                    continue;
                if ((lookup.write && !entry.asked_write) || (lookup.exec && !entry.asked_exec))
                    continue;
                expect_x = expected_xreq(lookup, entry.cpl);
                if (killed(link, entry, cycle)) begin
                    if (expect_x == seen)
                        detail = {detail, $sformatf(" [matches completion %0d killed by an invalidation]",
                                                    entry.build)};
                    continue;
                end
                if (expect_x == seen)
                    return 1;
                detail = {detail, $sformatf(" [completion %0d expects %020h]", entry.build, expect_x)};
            end
            return 0;
        endfunction

        // Status 2 needs an error completion of the key that no later request of
        // its link and set shows to have been used before the lookup arrived
        function bit failure_allowed(int link, key_t key, longint accepted, longint cycle);
            logic [12:0] index;
            cpl_rec_t    candidates[$];
            longint      times[$];
            if (!history.exists(key))
                return 0;
            index      = link_set(key);
            candidates = history[key];
            if (request_log.exists(index))
                times = request_log[index];
            foreach (candidates[i]) begin
                cpl_rec_t entry;
                bit       used_before;
                entry = candidates[i];
                if (!entry.failed || entry.sent >= cycle)
                    continue;
                used_before = 0;
                foreach (times[j])
                    if (times[j] > entry.sent && times[j] <= accepted)
                        used_before = 1;
                if (!used_before)
                    return 1;
            end
            return 0;
        endfunction

        // Returns the status, or -1 for a transfer that matched no lookup
        function int check_xreq(int link, logic [79:0] data, longint cycle, output longint accepted);
            xreq_t       seen;
            lookup_rec_t entry;
            lookup_t     lookup;
            key_t        key;
            bit          good;
            string       detail;
            seen     = data;
            accepted = -1;
            if (!pending[link].exists(seen.tag)) begin
                bench_fail($sformatf("link %0d: xreq for tag %04h that is not outstanding (%020h)",
                                     link, seen.tag, data));
                return -1;
            end
            entry    = pending[link][seen.tag];
            lookup   = entry.lookup;
            accepted = entry.accepted;
            key      = lookup_key(link, lookup);
            if (asked_unanswered.exists(key))
                asked_unanswered.delete(key);
            pending[link].delete(seen.tag);
            note_answer(link, key, entry.accepted, cycle);
            answered[link]++;
            status_count[seen.status]++;
            if (seen.func != lookup.func || seen.write != lookup.write || seen.exec != lookup.exec ||
                seen.priv != lookup.priv || seen.zero != 8'h00) begin
                bench_fail($sformatf("link %0d tag %04h: xreq fields differ from the lookup (%020h)",
                                     link, seen.tag, data));
                return int'(seen.status);
            end
            if (seen.status != STATUS_OK && (seen.addr != '0 || seen.no_snoop)) begin
                bench_fail($sformatf("link %0d tag %04h: address or no-snoop set with status %0d",
                                     link, seen.tag, seen.status));
                return int'(seen.status);
            end
            detail = "";
            if (seen.status == STATUS_FAILED)
                good = failure_allowed(link, key, entry.accepted, cycle);
            else
                good = translation_allowed(link, key, lookup, seen, cycle, detail);
            if (!good)
                bench_fail($sformatf("link %0d tag %04h: xreq %020h (status %0d) matches no usable completion of %s, accepted at %0d%s",
                                     link, seen.tag, data, seen.status, key_text(key), entry.accepted, detail));
            return int'(seen.status);
        endfunction

        // ====================================================================
        // Lookups that waited through a completion of their key
        // ====================================================================
        function void note_answer(int link, key_t key, longint accepted, longint cycle);
            int bank;
            bank = key_bank(key, num_banks);
            set_answered[link_set(key)] = cycle;
            if (frontier_accepted[link][bank].size() == 0 || accepted > frontier_accepted[link][bank][$]) begin
                frontier_time[link][bank].push_back(cycle);
                frontier_accepted[link][bank].push_back(accepted);
            end
        endfunction

        function bit read_before(int link, int bank, longint accepted, longint cycle);
            int low;
            int high;
            low  = 0;
            high = frontier_time[link][bank].size() - 1;
            if (high < 0 || frontier_time[link][bank][0] >= cycle)
                return 0;
            while (low < high) begin
                int middle;
                middle = (low + high + 1) / 2;
                if (frontier_time[link][bank][middle] < cycle)
                    low = middle;
                else
                    high = middle - 1;
            end
            return frontier_accepted[link][bank][low] > accepted;
        endfunction

        // Another link's miss may take a stored way once its owner has replayed
        function bit others_in_set(key_t key, longint from);
            for (int l = 0; l < NUM_LINKS; l++) begin
                logic [12:0] index;
                logic [15:0] tag;
                if (l == int'(key[67:66]))
                    continue;
                index = {2'(l), link_set(key)[10:0]};
                if (set_answered.exists(index) && set_answered[index] >= from)
                    return 1;
                if (pending[l].first(tag)) begin
                    do begin
                        if (link_set(lookup_key(l, pending[l][tag].lookup)) == index)
                            return 1;
                    end while (pending[l].next(tag));
                end
            end
            return 0;
        endfunction

        function bit inval_near(int link, longint from, longint to);
            foreach (invals[link][i])
                if (invals[link][i].sent >= 0 && invals[link][i].sent <= to &&
                    (invals[link][i].live || invals[link][i].done >= from))
                    return 1;
            return 0;
        endfunction

        // A completion that the lookup can use and that reached its bank after
        // the lookup had read the tags, with no invalidation of the link from
        // its request on and no lookup of another link in the set from its
        // arrival on
        function bit waited_through(int link, key_t key, lookup_rec_t entry, longint cycle,
                                    output longint sent);
            logic [12:0] index;
            int          bank;
            sent  = -1;
            index = link_set(key);
            bank  = key_bank(key, num_banks);
            if (!history.exists(key))
                return 0;
            foreach (history[key][i]) begin
                cpl_rec_t answer;
                longint   asked;
                answer = history[key][i];
                if (answer.failed || answer.sent >= cycle)
                    continue;
                if ((entry.lookup.write && !answer.asked_write) || (entry.lookup.exec && !answer.asked_exec))
                    continue;
                if (!read_before(link, bank, entry.accepted, answer.sent))
                    continue;
                asked = answer.sent;
                if (request_log.exists(index))
                    foreach (request_log[index][j])
                        if (request_log[index][j] < answer.sent)
                            asked = request_log[index][j];
                if (inval_near(link, asked, cycle) || others_in_set(key, answer.sent))
                    continue;
                sent = answer.sent;
                return 1;
            end
            return 0;
        endfunction

        // A request is made for a lookup that missed. When every waiting
        // lookup of the key waited through a completion that answers it, the
        // request serves one of them, which then waits for a later completion
        // (Interface Specification, section 7).
        function void check_late_request(int link, key_t key, longint cycle);
            logic [15:0] tag;
            int          waiting;
            longint      accepted;
            longint      sent;
            waiting  = 0;
            accepted = -1;
            sent     = -1;
            if (pending[link].first(tag)) begin
                do begin
                    if (lookup_key(link, pending[link][tag].lookup) == key) begin
                        longint through;
                        if (!waited_through(link, key, pending[link][tag], cycle, through))
                            return;
                        waiting++;
                        accepted = pending[link][tag].accepted;
                        sent     = through;
                    end
                end while (pending[link].next(tag));
            end
            if (waiting > 0)
                bench_fail($sformatf("translation request for %s at %0d, although its %0d waiting lookups (one accepted at %0d) had read the tags before a completion that answers them arrived (sent at %0d)",
                                     key_text(key), cycle, waiting, accepted, sent));
        endfunction

        // ====================================================================
        // ATS requests and completions
        // ====================================================================
        function void request_seen(int link, ats_request_t request, longint cycle);
            key_t        key;
            logic [12:0] index;
            bit          wanted;
            logic [15:0] tag;
            key = {link[1:0], request.func, request.pasid_valid, request.pasid, request.priv, request.page};
            if (request.zero != 3'b000)
                bench_fail($sformatf("link %0d: translation request with reserved bits set", link));
            if (!request.pasid_valid && request.pasid != 20'h0)
                bench_fail($sformatf("link %0d: translation request carries a PASID without PASID valid", link));
            wanted = 0;
            if (pending[link].first(tag)) begin
                do begin
                    lookup_t lookup;
                    lookup = pending[link][tag].lookup;
                    if (lookup_key(link, lookup) == key &&
                        ((request.no_write == !lookup.write && request.exec == lookup.exec) ||
                         (!request.no_write && request.exec)))
                        wanted = 1;
                end while (!wanted && pending[link].next(tag));
            end
            if (!wanted)
                bench_fail($sformatf("translation request no-write %0d execute %0d for %s, which no outstanding lookup needs",
                                     request.no_write, request.exec, key_text(key)));
            index = link_set(key);
            if (late_check)
                check_late_request(link, key, cycle);
            if (host_outstanding.exists(index) && host_outstanding[index] > 0)
                bench_fail($sformatf("second translation request for link %0d bank %0d set %02h while one is unanswered (%s)",
                                     link, index[10:8], index[7:0], key_text(key)));
            if (!host_outstanding.exists(index))
                host_outstanding[index] = 0;
            host_outstanding[index]++;
            request_log[index].push_back(cycle);
            requests[link]++;
            if (!asked_unanswered.exists(key))
                asked_unanswered[key] = 0;
            asked_unanswered[key]++;
            if (asked_unanswered[key] == thrash_limit)
                bench_fail($sformatf("%s asked for %0d times with no lookup of it answered and no invalidation of its link",
                                     key_text(key), thrash_limit));
        endfunction

        function int host_outstanding_total();
            int total;
            total = 0;
            foreach (host_outstanding[i])
                total += host_outstanding[i];
            return total;
        endfunction

        function void completion_sent(int link, completion_t cpl, int build, bit asked_write,
                                      bit asked_exec, bit solicited, longint cycle);
            cpl_rec_t entry;
            key_t     key;
            key = {link[1:0], cpl.func, cpl.pasid_valid, cpl.pasid, cpl.priv, cpl.page};
            if (!solicited) begin
                expected_dropped[link]++;
                return;
            end
            host_outstanding[link_set(key)]--;
            entry.cpl         = cpl;
            entry.build       = build;
            entry.sent        = cycle;
            entry.asked_write = asked_write;
            entry.asked_exec  = asked_exec;
            entry.failed      = cpl.error || (!cpl.r && !cpl.w);
            history[key].push_back(entry);
        endfunction

        // ====================================================================
        // Invalidations
        // ====================================================================
        function int invals_live(int link);
            int live;
            live = 0;
            foreach (invals[link][i])
                if (invals[link][i].live)
                    live++;
            return live;
        endfunction

        function int invals_live_total();
            int live;
            live = 0;
            for (int l = 0; l < NUM_LINKS; l++)
                live += invals_live(l);
            return live;
        endfunction

        function bit itag_busy(int link, int itag);
            foreach (invals[link][i])
                if (invals[link][i].live && int'(invals[link][i].inv.itag) == itag)
                    return 1;
            return 0;
        endfunction

        function inval_t new_invalidation(int link, logic [7:0] func, logic pasid_valid,
                                          logic [19:0] pasid, logic [35:0] page,
                                          logic [5:0] range, logic all_pasids);
            inval_rec_t entry;
            inval_t     inv;
            while (itag_busy(link, next_itag[link]))
                next_itag[link] = (next_itag[link] + 1) % 32;
            inv             = '0;
            inv.kind        = 1'b1;
            inv.func        = func;
            inv.pasid_valid = pasid_valid;
            inv.pasid       = pasid_valid ? pasid : 20'h0;
            inv.page        = page;
            inv.range       = range;
            inv.all_pasids      = all_pasids;
            inv.itag        = 5'(next_itag[link]);
            next_itag[link] = (next_itag[link] + 1) % 32;
            build_count[link]++;
            entry.inv   = inv;
            entry.build = build_count[link];
            entry.sent  = -1;
            entry.done  = -1;
            entry.live  = 1;
            invals[link].push_back(entry);
            return inv;
        endfunction

        function void forget_asked(int link);
            key_t keys[$];
            foreach (asked_unanswered[key])
                if (int'(key[67:66]) == link)
                    keys.push_back(key);
            foreach (keys[i])
                asked_unanswered.delete(keys[i]);
        endfunction

        function void inval_sent(int link, int itag, longint cycle);
            foreach (invals[link][i]) begin
                if (invals[link][i].live && int'(invals[link][i].inv.itag) == itag &&
                    invals[link][i].sent < 0) begin
                    invals[link][i].sent = cycle;
                    forget_asked(link);
                    return;
                end
            end
            bench_fail($sformatf("link %0d: bench sent an unknown invalidation %0d", link, itag));
        endfunction

        function void inval_done(int link, logic [71:0] data, longint cycle, output int itag);
            inval_done_t done;
            int          bits;
            done = data;
            itag = -1;
            bits = $countones(done.itag_vector);
            if (done.zero != '0 || done.count != 3'd1 || bits != 1) begin
                bench_fail($sformatf("link %0d: malformed invalidation completion %018h", link, data));
                return;
            end
            for (int b = 0; b < 32; b++)
                if (done.itag_vector[b])
                    itag = b;
            foreach (invals[link][i]) begin
                if (invals[link][i].live && int'(invals[link][i].inv.itag) == itag &&
                    invals[link][i].sent >= 0) begin
                    if (invals[link][i].inv.func != done.func)
                        bench_fail($sformatf("link %0d: invalidation completion ITag %0d with function %02h, expected %02h",
                                             link, itag, done.func, invals[link][i].inv.func));
                    invals[link][i].done = cycle;
                    invals[link][i].live = 0;
                    return;
                end
            end
            bench_fail($sformatf("link %0d: invalidation completion for ITag %0d, which is not outstanding",
                                 link, itag));
        endfunction

        // ====================================================================
        // Core reset: the DMA engines and link controllers restart with the core
        // ====================================================================
        function void core_reset();
            for (int l = 0; l < NUM_LINKS; l++) begin
                lost_to_reset += pending[l].num();
                pending[l].delete();
                foreach (invals[l][i])
                    invals[l][i].live = 0;
            end
            history.delete();
            asked_unanswered.delete();
            request_log.delete();
            host_outstanding.delete();
            set_answered.delete();
            for (int l = 0; l < NUM_LINKS; l++)
                for (int b = 0; b < MAX_BANKS; b++) begin
                    frontier_time[l][b].delete();
                    frontier_accepted[l][b].delete();
                end
        endfunction

        function void dump_pending(int limit);
            int shown;
            shown = 0;
            for (int l = 0; l < NUM_LINKS; l++) begin
                logic [15:0] tag;
                if (pending[l].first(tag)) begin
                    do begin
                        if (shown < limit)
                            $display("  outstanding: link %0d tag %04h accepted %0d %s (bank %0d set %02h) write %0d exec %0d",
                                     l, tag, pending[l][tag].accepted,
                                     key_text(lookup_key(l, pending[l][tag].lookup)),
                                     key_bank(lookup_key(l, pending[l][tag].lookup), num_banks),
                                     key_set(lookup_key(l, pending[l][tag].lookup)),
                                     pending[l][tag].lookup.write, pending[l][tag].lookup.exec);
                        shown++;
                    end while (pending[l].next(tag));
                end
            end
        endfunction

    endclass

endpackage
