// ============================================================================
// atc_bank_model.sv: behavioural bank partition for the top's unit test
// ============================================================================

// Compiled in place of the partition RTL. It answers on the bank ports with
// the partition's timing for an uncontended hit (input register at one edge,
// output register three edges later), its same-set interlock and a
// simplified cache behind it.
/* verilator lint_off DECLFILENAME */
module atc_bank
    import atc_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                req_valid,
    input  logic                req_op,
    input  logic [1:0]          req_link,
    input  logic [7:0]          req_set,
    input  logic [LOOKUP_W-1:0] req_lookup,
    input  logic                fil_valid,
    input  logic [1:0]          fil_kind,
    input  logic [1:0]          fil_link,
    input  logic [7:0]          fil_set,
    input  logic [ATSCPL_W-1:0] fil_data,
    input  logic                fil_ret_credit,
    input  logic [3:0]          fil_ats_credit,
    output logic                rsp_valid,
    output logic [1:0]          rsp_kind,
    output logic [1:0]          rsp_link,
    output logic [XREQ_W-1:0]   rsp_data,
    output logic                rsp_fill_pop,
    output logic                crd_pop,
    output logic                crd_release_valid,
    output logic [1:0]          crd_release_link,
    output logic                crd_park_valid,
    output logic [1:0]          crd_park_link,
    output logic [3:0]          crd_ready,
    output logic                crd_init_done,
    output logic                evt_corrected,
    output logic                evt_uncorrectable,
    output logic                evt_parity,
    output logic                evt_drop_valid,
    output logic [1:0]          evt_drop_link,
    input  logic                scan_en,
    input  logic                test_mode,
    input  logic [1:0]          scan_in,
    output logic [1:0]          scan_out
);

    localparam int INIT_CYCLES = 40;
    localparam int WALK_CYCLES = 30;
    localparam int OUT_DEPTH   = 64;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    // Input queue
    logic                iq_op     [0:7];
    logic [1:0]          iq_link   [0:7];
    logic [LOOKUP_W-1:0] iq_lookup [0:7];
    logic [7:0]          iq_set    [0:7];
    logic [7:0]          s1_set;
    int                  iq_count;

    // Fill queue
    logic [1:0]          fq_kind   [0:3];
    logic [1:0]          fq_link   [0:3];
    logic [7:0]          fq_set    [0:3];
    logic [ATSCPL_W-1:0] fq_data   [0:3];
    int                  fq_count;

    // Cache: entry = set * 4 + way
    logic                c_valid   [0:1023];
    logic [KEY_W-1:0]    c_key     [0:1023];
    logic [35:0]         c_ppn     [0:1023];
    logic [6:0]          c_perm    [0:1023];
    logic [1:0]          c_victim  [0:255];

    // Waiting slots: slot = link * 16 + index
    logic                w_valid   [0:63];
    logic                w_ready   [0:63];
    logic                w_needreq [0:63];
    logic                w_sent    [0:63];
    logic [LOOKUP_W-1:0] w_lookup  [0:63];
    logic [KEY_W-1:0]    w_key     [0:63];
    int                  ready_owed [0:3];

    // Pipeline: stage 1 after the input queue, stage 2 before the output
    logic                s1_valid, s2_valid;
    logic                s1_op, s2_op;
    logic [1:0]          s1_link, s2_link;
    logic [LOOKUP_W-1:0] s1_lookup, s2_lookup;

    // Output queue
    logic [1:0]          oq_kind   [0:OUT_DEPTH-1];
    logic [1:0]          oq_link   [0:OUT_DEPTH-1];
    logic [XREQ_W-1:0]   oq_data   [0:OUT_DEPTH-1];
    logic                oq_release[0:OUT_DEPTH-1];
    int                  oq_count;

    int                  ret_credits;
    logic [3:0]          ats_credits;
    int                  init_count;
    int                  walk_timer;
    logic                walking;
    int                  injects_seen;

    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    function automatic logic [XREQ_W-1:0] response(
        input logic [LOOKUP_W-1:0] lookup,
        input logic [35:0]         ppn,
        input logic [6:0]          perm
    );
        logic [XREQ_W-1:0] word;
        word                      = '0;
        word[XR_TAG_LSB +: 16]    = lookup[LK_TAG_LSB +: 16];
        word[XR_ADDR_LSB +: 42]   = {ppn, lookup[LK_OFFSET_LSB +: 6]};
        word[XR_FUNC_LSB +: 8]    = lookup[LK_FUNC_LSB +: 8];
        word[XR_WRITE]            = lookup[LK_WRITE];
        word[XR_EXEC]             = lookup[LK_EXEC];
        word[XR_PRIV]             = lookup[LK_PRIV];
        word[XR_NOSNOOP]          = perm[3];
        word[XR_STATUS_LSB +: 2]  = STATUS_OK;
        return word;
    endfunction

    task automatic out_push(input logic [1:0] kind, input logic [1:0] link,
                            input logic [XREQ_W-1:0] data, input logic release_slot);
        if (oq_count >= OUT_DEPTH) begin
            $fatal(1, "bank model output queue overflow");
        end
        oq_kind[oq_count]    = kind;
        oq_link[oq_count]    = link;
        oq_data[oq_count]    = data;
        oq_release[oq_count] = release_slot;
        oq_count             = oq_count + 1;
    endtask

    // ------------------------------------------------------------------------
    // Behaviour
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        logic [KEY_W-1:0]  key;
        logic [7:0]        set;
        int                hit_way;
        int                slot;
        int                found;
        logic [ATSREQ_W-1:0] ats;
        logic                interlock;

        rsp_valid         <= 1'b0;
        rsp_fill_pop      <= 1'b0;
        crd_pop           <= 1'b0;
        crd_release_valid <= 1'b0;
        crd_park_valid    <= 1'b0;
        crd_ready         <= '0;
        evt_corrected     <= 1'b0;
        evt_uncorrectable <= 1'b0;
        evt_parity        <= 1'b0;
        evt_drop_valid    <= 1'b0;
        evt_drop_link     <= '0;

        if (!rst_n) begin
            iq_count      = 0;
            fq_count      = 0;
            oq_count      = 0;
            s1_valid      = 1'b0;
            s2_valid      = 1'b0;
            ret_credits   = RETURN_DEPTH;
            ats_credits   = 4'hF;
            init_count    = 0;
            walking       = 1'b0;
            walk_timer    = 0;
            injects_seen  = 0;
            crd_init_done <= 1'b0;
            for (int i = 0; i < 1024; i++) c_valid[i] = 1'b0;
            for (int i = 0; i < 256; i++) c_victim[i] = '0;
            for (int i = 0; i < 64; i++) w_valid[i] = 1'b0;
            for (int i = 0; i < 4; i++) ready_owed[i] = 0;
        end else begin
            // Tag clear after reset
            if (init_count < INIT_CYCLES) begin
                init_count = init_count + 1;
            end
            crd_init_done <= (init_count >= INIT_CYCLES);

            // Credits from the west end
            if (fil_ret_credit) ret_credits = ret_credits + 1;
            ats_credits = ats_credits | fil_ats_credit;
            if (ret_credits > RETURN_DEPTH) $fatal(1, "bank model return credit overflow");

            // Stage 2: lookup or replay result
            if (s2_valid) begin
                key     = lookup_key(s2_link, s2_lookup);
                set     = set_index(key);
                hit_way = -1;
                for (int w = 0; w < 4; w++) begin
                    if (c_valid[set*4+w] && (c_key[set*4+w] == key)) hit_way = w;
                end
                if (s2_op) begin
                    slot = -1;
                    for (int i = 15; i >= 0; i--) begin
                        if (w_valid[s2_link*16+i] && w_ready[s2_link*16+i]) slot = s2_link*16+i;
                    end
                    if (slot < 0) $fatal(1, "bank model replay grant without a ready request");
                    s2_lookup = w_lookup[slot];
                    key       = w_key[slot];
                    set       = set_index(key);
                    hit_way   = -1;
                    for (int w = 0; w < 4; w++) begin
                        if (c_valid[set*4+w] && (c_key[set*4+w] == key)) hit_way = w;
                    end
                    if (hit_way >= 0) begin
                        w_valid[slot] = 1'b0;

                        out_push(RSP_XREQ, s2_link, response(s2_lookup, c_ppn[set*4+hit_way],
                                                             c_perm[set*4+hit_way]), 1'b1);
                    end else begin
                        w_ready[slot]   = 1'b0;
                        w_needreq[slot] = 1'b1;
                        w_sent[slot]    = 1'b0;
                        crd_park_valid <= 1'b1;
                        crd_park_link  <= s2_link;
                    end
                end else if (hit_way >= 0) begin
                    out_push(RSP_XREQ, s2_link, response(s2_lookup, c_ppn[set*4+hit_way],
                                                         c_perm[set*4+hit_way]), 1'b1);
                end else begin
                    slot = -1;
                    for (int i = 15; i >= 0; i--) begin
                        if (!w_valid[s2_link*16+i]) slot = s2_link*16+i;
                    end
                    if (slot < 0) $fatal(1, "bank model lookup without a waiting slot");
                    found = 0;
                    for (int i = 0; i < 16; i++) begin
                        if (w_valid[s2_link*16+i] && (w_key[s2_link*16+i] == key)
                            && (w_needreq[s2_link*16+i] || w_sent[s2_link*16+i])) found = 1;
                    end
                    w_valid[slot]   = 1'b1;
                    w_ready[slot]   = 1'b0;
                    w_lookup[slot]  = s2_lookup;
                    w_key[slot]     = key;
                    w_needreq[slot] = (found == 0);
                    w_sent[slot]    = 1'b0;
                    crd_park_valid <= 1'b1;
                    crd_park_link  <= s2_link;
                end
            end

            // Stages 1 and 2
            s2_valid  = s1_valid;
            s2_op     = s1_op;
            s2_link   = s1_link;
            s2_lookup = s1_lookup;
            // Same-set interlock of the partition: a lookup or replay waits
            // one cycle behind an op to its set
            interlock = s1_valid && !iq_op[0] && !s1_op && (iq_set[0] == s1_set);
            s1_valid  = 1'b0;
            if ((iq_count > 0) && !interlock && (oq_count < OUT_DEPTH - 8)) begin
                s1_valid  = 1'b1;
                s1_op     = iq_op[0];
                s1_link   = iq_link[0];
                s1_lookup = iq_lookup[0];
                s1_set    = iq_set[0];
                for (int i = 0; i < 7; i++) begin
                    iq_set[i]    = iq_set[i+1];
                    iq_op[i]     = iq_op[i+1];
                    iq_link[i]   = iq_link[i+1];
                    iq_lookup[i] = iq_lookup[i+1];
                end
                iq_count = iq_count - 1;
                crd_pop <= 1'b1;
            end

            // Fill queue head
            if (fq_count > 0) begin
                logic pop_fill;
                pop_fill = 1'b0;
                if (fq_kind[0] == FIL_FILL) begin
                    key = completion_key(fq_link[0], fq_data[0]);
                    set = fq_set[0];
                    if (set != set_index(key)) $fatal(1, "bank model fill with a wrong set");
                    hit_way = -1;
                    for (int w = 0; w < 4; w++) begin
                        if (c_valid[set*4+w] && (c_key[set*4+w] == key)) hit_way = w;
                    end
                    if (hit_way < 0) begin
                        hit_way       = c_victim[set];
                        c_victim[set] = c_victim[set] + 2'd1;
                    end
                    c_valid[set*4+hit_way] = 1'b1;
                    c_key[set*4+hit_way]   = key;
                    c_ppn[set*4+hit_way]   = fq_data[0][CP_PPN_LSB +: 36];
                    c_perm[set*4+hit_way]  = fq_data[0][CP_R +: 7];
                    found = 0;
                    for (int i = 0; i < 16; i++) begin
                        slot = fq_link[0]*16 + i;
                        if (w_valid[slot] && !w_ready[slot] && (w_key[slot] == key)) begin
                            w_ready[slot]   = 1'b1;
                            w_needreq[slot] = 1'b0;
                            w_sent[slot]    = 1'b0;
                            ready_owed[fq_link[0]] = ready_owed[fq_link[0]] + 1;
                            found = 1;
                        end
                    end
                    if (found == 0) begin
                        evt_drop_valid <= 1'b1;
                        evt_drop_link  <= fq_link[0];
                    end
                    pop_fill = 1'b1;
                end else if (fq_kind[0] == FIL_WALK) begin
                    if (!walking) begin
                        walking    = 1'b1;
                        walk_timer = WALK_CYCLES;
                    end else if (walk_timer > 0) begin
                        walk_timer = walk_timer - 1;
                    end else begin
                        for (int i = 0; i < 1024; i++) begin
                            if (c_valid[i] && (c_key[i][KEY_LINK_LSB +: 2] == fq_link[0])
                                && (c_key[i][KEY_FUNC_LSB +: 8] == fq_data[0][CP_FUNC_LSB +: 8])) begin
                                c_valid[i] = 1'b0;
                            end
                        end
                        out_push(RSP_DONE, fq_link[0], '0, 1'b0);
                        walking  = 1'b0;
                        pop_fill = 1'b1;
                    end
                end else begin
                    injects_seen = injects_seen + 1;
                    if (fq_data[0][2]) evt_parity <= 1'b1;
                    pop_fill = 1'b1;
                end
                if (pop_fill) begin
                    for (int i = 0; i < 3; i++) begin
                        fq_kind[i] = fq_kind[i+1];
                        fq_link[i] = fq_link[i+1];
                        fq_set[i]  = fq_set[i+1];
                        fq_data[i] = fq_data[i+1];
                    end
                    fq_count = fq_count - 1;
                    rsp_fill_pop <= 1'b1;
                end
            end

            // Ready pulses, at most one per link and cycle
            for (int l = 0; l < 4; l++) begin
                if (ready_owed[l] > 0) begin
                    crd_ready[l]  <= 1'b1;
                    ready_owed[l] = ready_owed[l] - 1;
                end
            end

            // ATS translation requests, one per cycle
            found = 0;
            for (int i = 0; i < 64; i++) begin
                if ((found == 0) && w_valid[i] && w_needreq[i] && ats_credits[i/16]) begin
                    ats                  = '0;
                    ats[AR_FUNC_LSB +: 8] = w_lookup[i][LK_FUNC_LSB +: 8];
                    ats[AR_PASID_V]      = w_lookup[i][LK_PASID_V];
                    ats[AR_PASID_LSB +: 20] = w_lookup[i][LK_PASID_LSB +: 20];
                    ats[AR_PRIV]         = w_lookup[i][LK_PRIV];
                    ats[AR_PAGE_LSB +: 36] = w_lookup[i][LK_PAGE_LSB +: 36];
                    ats[AR_NO_WRITE]     = ~w_lookup[i][LK_WRITE];
                    ats[AR_EXEC]         = w_lookup[i][LK_EXEC];
                    out_push(RSP_ATSREQ, 2'(i/16), {8'b0, ats}, 1'b0);
                    w_needreq[i]      = 1'b0;
                    w_sent[i]         = 1'b1;
                    ats_credits[i/16] = 1'b0;
                    found             = 1;
                end
            end

            // Output register
            if ((oq_count > 0) && ((oq_kind[0] == RSP_ATSREQ) || (ret_credits > 0))) begin
                rsp_valid <= 1'b1;
                rsp_kind  <= oq_kind[0];
                rsp_link  <= oq_link[0];
                rsp_data  <= oq_data[0];
                if (oq_kind[0] != RSP_ATSREQ) ret_credits = ret_credits - 1;
                if (oq_release[0]) begin
                    crd_release_valid <= 1'b1;
                    crd_release_link  <= oq_link[0];
                end
                for (int i = 0; i < OUT_DEPTH - 1; i++) begin
                    oq_kind[i]    = oq_kind[i+1];
                    oq_link[i]    = oq_link[i+1];
                    oq_data[i]    = oq_data[i+1];
                    oq_release[i] = oq_release[i+1];
                end
                oq_count = oq_count - 1;
            end

            // Arrivals
            if (req_valid) begin
                if (iq_count >= BANK_QUEUE_DEPTH) $fatal(1, "bank model input queue overflow");
                iq_op[iq_count]     = req_op;
                iq_link[iq_count]   = req_link;
                iq_lookup[iq_count] = req_lookup;
                iq_set[iq_count]    = req_set;
                iq_count            = iq_count + 1;
            end
            if (fil_valid) begin
                if (fq_count >= FILL_QUEUE_DEPTH) $fatal(1, "bank model fill queue overflow");
                fq_kind[fq_count] = fil_kind;
                fq_link[fq_count] = fil_link;
                fq_set[fq_count]  = fil_set;
                fq_data[fq_count] = fil_data;
                fq_count          = fq_count + 1;
            end
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{scan_en, test_mode, scan_in};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
