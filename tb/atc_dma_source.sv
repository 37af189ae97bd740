// ============================================================================
// atc_dma_source.sv: DMA engine emulation offering lookups on one link
// ============================================================================

`timescale 1ns / 1ps

package atc_dma_pkg;

    import atc_tb_pkg::*;
    import atc_ref_pkg::*;

    localparam int SOURCE_QUEUE  = 0;
    localparam int SOURCE_WARM   = 1;
    localparam int SOURCE_RUNS   = 2;

    class atc_dma_source;

        int           link;
        atc_ref_model model;
        atc_random    rng;

        // ------------------------------------------------------------------------
        // Traffic settings
        // ------------------------------------------------------------------------
        int        mode          = SOURCE_QUEUE;
        int        valid_percent = 100;
        int        write_percent = 0;
        int        exec_percent  = 0;
        int        run_length    = 64;
        page_key_t warm[$];

        // ------------------------------------------------------------------------
        // State
        // ------------------------------------------------------------------------
        lookup_t     queue[$];
        bit          queued_tag[logic [15:0]];
        bit          offering;
        lookup_t     current;
        logic [15:0] next_tag;
        int          run_left;
        page_key_t   run_key;
        logic [5:0]  run_offset;
        longint      accepted_count;

        function new(int link_index, atc_ref_model reference, logic [63:0] seed);
            link  = link_index;
            model = reference;
            rng   = new(seed ^ 64'(link_index * 104729 + 17));
            next_tag       = 16'(link_index * 4099);
            accepted_count = 0;
            reset();
        endfunction

        function void reset();
            queue.delete();
            queued_tag.delete();
            offering = 0;
            current  = '0;
            run_left = 0;
            mode     = SOURCE_QUEUE;
        endfunction

        function bit idle();
            return !offering && queue.size() == 0 && mode == SOURCE_QUEUE;
        endfunction

        // Tags are drawn over all 16 bits
        function logic [15:0] allocate_tag();
            do begin
                next_tag = 16'(rng.next64());
            end while (model.is_pending(link, next_tag) || queued_tag.exists(next_tag) ||
                       (offering && current.tag == next_tag));
            return next_tag;
        endfunction

        function lookup_t build(page_key_t fields, logic [5:0] offset, bit write, bit exec);
            lookup_t lookup;
            lookup.func        = fields.func;
            lookup.pasid_valid = fields.pasid_valid;
            lookup.pasid       = fields.pasid;
            lookup.page        = fields.page;
            lookup.priv        = fields.priv;
            lookup.offset      = offset;
            lookup.write       = write;
            lookup.exec        = exec;
            lookup.tag         = allocate_tag();
            return lookup;
        endfunction

        function void push(page_key_t fields, bit write, bit exec, logic [5:0] offset);
            lookup_t lookup;
            lookup = build(fields, offset, write, exec);
            queued_tag[lookup.tag] = 1;
            queue.push_back(lookup);
        endfunction

        function lookup_t generate_lookup();
            page_key_t  fields;
            logic [5:0] offset;
            if (mode == SOURCE_RUNS) begin
                if (run_left == 0) begin
                    run_key    = warm[rng.below(warm.size())];
                    run_left   = run_length;
                    run_offset = 6'(rng.below(64));
                end
                run_left--;
                fields     = run_key;
                offset     = run_offset;
                run_offset = run_offset + 6'd1;
            end else begin
                fields = warm[rng.below(warm.size())];
                offset = 6'(rng.below(64));
            end
            return build(fields, offset, rng.chance(write_percent), rng.chance(exec_percent));
        endfunction

        // One clock edge: a transfer happened when the offer met lkup_ready
        function void step(longint cycle, bit ready);
            if (offering && ready) begin
                model.accept(link, current, cycle);
                offering       = 0;
                accepted_count++;
            end
            if (!offering) begin
                if (queue.size() > 0) begin
                    current  = queue.pop_front();
                    queued_tag.delete(current.tag);
                    offering = 1;
                end else if (mode != SOURCE_QUEUE && warm.size() > 0 && rng.chance(valid_percent)) begin
                    current  = generate_lookup();
                    offering = 1;
                end
            end
        endfunction

    endclass

endpackage
