// ============================================================================
// atc_bank_ats.sv: ATS translation request builder
// ============================================================================

module atc_bank_ats
    import atc_pkg::*;
(
    input  logic                            clk,
    input  logic                            rst_n,

    // Owners not yet sent
    input  logic [NUM_SLOTS-1:0]            slot_valid,
    input  logic [NUM_SLOTS-1:0]            slot_owner,
    input  logic [NUM_SLOTS-1:0]            slot_sent,
    input  logic [NUM_SLOTS-1:0]            slot_ask_write,
    input  logic [NUM_SLOTS-1:0]            slot_ask_exec,

    // Arrival order of each link's slots
    input  logic [NUM_LINKS-1:0][SLOTS_PER_LINK-1:0][SLOTS_PER_LINK-1:0] age_pairs,

    // Waiting file read port
    output logic                            read_request,
    output logic [5:0]                      read_slot,
    input  logic                            read_grant,
    input  logic [LOOKUP_W-1:0]             read_data,

    // Output slot
    output logic                            request_valid,
    output logic [1:0]                      request_link,
    output logic [ATSREQ_W-1:0]             request_data,
    input  logic                            request_taken,

    // Requests sent on atsreq, one per link
    output logic [NUM_LINKS-1:0]            sent_valid,
    output logic [NUM_LINKS-1:0][3:0]       sent_index,

    // Credits, one per link
    input  logic [NUM_LINKS-1:0]            fil_ats_credit
);

    logic [NUM_LINKS-1:0]      credit;
    logic [NUM_LINKS-1:0]      credit_in;
    logic [NUM_LINKS-1:0]      available;
    logic [NUM_LINKS-1:0][3:0] handed;
    logic [NUM_SLOTS-1:0]      unsent;
    logic [NUM_LINKS-1:0]      unsent_any;
    logic [NUM_LINKS-1:0]      busy;
    logic [NUM_LINKS-1:0]      free_links;
    logic [NUM_LINKS-1:0]      credited_links;
    logic [NUM_LINKS-1:0]      candidates;
    logic [1:0]                pointer;
    logic                      found;
    logic [1:0]                chosen_link;
    logic [NUM_LINKS-1:0][SLOTS_PER_LINK-1:0] link_oldest;
    logic [SLOTS_PER_LINK-1:0] chosen_oldest;
    logic [3:0]                chosen_index;

    logic                      pick_valid;
    logic                      pick_read;
    logic                      pick_available;
    logic                      pick_drop;
    logic                      credited_waiting;
    logic                      ready_valid;
    logic [3:0]                ready_index;
    logic                      ready_available;
    logic                      capture;
    logic [LOOKUP_W-1:0]       lookup;
    logic [ATSREQ_W-1:0]       built;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= '0;
        end else begin
            credit_in <= fil_ats_credit;
        end
    end

    // A returning credit can be used in the cycle in which the pin register
    // holds it, so a take in that cycle wins over the return.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit <= '1;
        end else begin
            for (int link_index = 0; link_index < NUM_LINKS; link_index++) begin
                if (request_taken && (request_link == 2'(link_index))) begin
                    credit[link_index] <= 1'b0;
                end else if (credit_in[link_index]) begin
                    credit[link_index] <= 1'b1;
                end
            end
        end
    end

    assign available = credit | credit_in;

    // ------------------------------------------------------------------------
    // Handed over and sent
    // ------------------------------------------------------------------------
    // The west end returns a link's credit when it picks the link's slot for
    // atsreq, and the slot holds one request, so the returning credit names
    // the request handed over last. Until then that owner is neither sent nor
    // offered again.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            handed <= '0;
        end else if (request_taken) begin
            handed[request_link] <= ready_index;
        end
    end

    assign sent_valid = credit_in;
    assign sent_index = handed;

    // ------------------------------------------------------------------------
    // Choice of link and slot
    // ------------------------------------------------------------------------
    for (genvar link_index = 0; link_index < NUM_LINKS; link_index++) begin : g_unsent
        for (genvar index = 0; index < SLOTS_PER_LINK; index++) begin : g_slot
            localparam int SLOT = link_index * SLOTS_PER_LINK + index;

            assign unsent[SLOT] = slot_valid[SLOT] && slot_owner[SLOT] && !slot_sent[SLOT]
                               && !(!credit[link_index] && (handed[link_index] == 4'(index)));
        end

        assign unsent_any[link_index] = |unsent[link_index*SLOTS_PER_LINK +: SLOTS_PER_LINK];
        assign busy[link_index]       = (pick_valid && (read_slot[5:4] == 2'(link_index)))
                                     || (ready_valid && (request_link == 2'(link_index)));
    end

    // Links with a credit go first, and the others are prepared meanwhile
    assign free_links     = unsent_any & ~busy;
    assign credited_links = free_links & available;
    assign candidates     = (|credited_links) ? credited_links : free_links;

    // Round robin over the links
    always_comb begin
        found       = 1'b0;
        chosen_link = pointer;
        for (int offset = 0; offset < NUM_LINKS; offset++) begin
            if (!found && candidates[2'(pointer + 2'(offset))]) begin
                found       = 1'b1;
                chosen_link = 2'(pointer + 2'(offset));
            end
        end
    end

    // Within a link, the oldest unsent owner in arrival order. A lookup that
    // takes a slot is younger than every other slot of its link, so an owner
    // is picked after at most one request of each older unsent owner of its
    // link in the bank, however fast the link's later misses come. Each
    // link's oldest is found beside the link choice and selected after it.
    for (genvar link_index = 0; link_index < NUM_LINKS; link_index++) begin : g_oldest
        logic [SLOTS_PER_LINK-1:0][SLOTS_PER_LINK-1:0] older;

        atc_bank_age #(
            .WIDTH (SLOTS_PER_LINK)
        ) u_age (
            .lower_older (age_pairs[link_index]),
            .older       (older)
        );

        atc_bank_oldest #(
            .WIDTH (SLOTS_PER_LINK)
        ) u_oldest (
            .request (unsent[link_index*SLOTS_PER_LINK +: SLOTS_PER_LINK]),
            .older   (older),
            .oldest  (link_oldest[link_index])
        );
    end

    assign chosen_oldest = link_oldest[chosen_link];

    atc_bank_encode #(
        .WIDTH   (SLOTS_PER_LINK),
        .INDEX_W (4)
    ) u_encode (
        .onehot (chosen_oldest),
        .index  (chosen_index)
    );

    // ------------------------------------------------------------------------
    // Pick and waiting file read
    // ------------------------------------------------------------------------
    // A pick of a link without a credit gives way to a link with one, unless
    // its read is already out. The drop sees the other links a cycle late,
    // which keeps the slot flags off the waiting file's read port.
    assign pick_available = available[read_slot[5:4]];
    assign pick_drop      = pick_valid && !pick_read && !pick_available && credited_waiting;

    assign read_request = pick_valid && !pick_read && !pick_drop
                       && (!ready_valid || ready_available || pick_available);

    // The read word is there for one cycle only. If the ready request has not
    // left by then, the word is not taken and the read is repeated.
    assign capture = pick_read
                  && (!ready_valid || request_taken || (!ready_available && pick_available));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid       <= 1'b0;
            pick_read        <= 1'b0;
            credited_waiting <= 1'b0;
            pointer          <= '0;
            read_slot        <= '0;
        end else begin
            pick_read        <= read_request && read_grant;
            credited_waiting <= |credited_links;

            if (capture || pick_drop) begin
                pick_valid <= 1'b0;
            end else if (!pick_valid && found) begin
                pick_valid <= 1'b1;
                pointer    <= chosen_link + 2'd1;
                read_slot  <= {chosen_link, chosen_index};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request from the parked lookup
    // ------------------------------------------------------------------------
    assign lookup = read_data;

    always_comb begin
        built                          = '0;
        built[AR_KIND]                 = 1'b0;
        built[AR_FUNC_LSB +: 8]        = lookup[LK_FUNC_LSB +: 8];
        built[AR_PASID_V]              = lookup[LK_PASID_V];
        built[AR_PASID_LSB +: 20]      = lookup[LK_PASID_LSB +: 20];
        built[AR_PRIV]                 = lookup[LK_PRIV];
        built[AR_PAGE_LSB +: 36]       = lookup[LK_PAGE_LSB +: 36];
        built[AR_NO_WRITE]             = !slot_ask_write[read_slot];
        built[AR_EXEC]                 = slot_ask_exec[read_slot];
    end

    // ------------------------------------------------------------------------
    // Ready request
    // ------------------------------------------------------------------------
    // A ready request of a link without a credit is replaced by a captured
    // request of a link with one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_valid  <= 1'b0;
            request_link <= '0;
            ready_index  <= '0;
            request_data <= '0;
        end else if (capture) begin
            ready_valid  <= 1'b1;
            request_link <= read_slot[5:4];
            ready_index  <= read_slot[3:0];
            request_data <= built;
        end else if (request_taken) begin
            ready_valid  <= 1'b0;
        end
    end

    assign ready_available = available[request_link];
    assign request_valid   = ready_valid && ready_available;

endmodule
