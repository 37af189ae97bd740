// ============================================================================
// atc_bank_ats.sv: ATS translation request builder
// ============================================================================

module atc_bank_ats
    import atc_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    // Owners not yet sent
    input  logic [NUM_SLOTS-1:0] slot_valid,
    input  logic [NUM_SLOTS-1:0] slot_owner,
    input  logic [NUM_SLOTS-1:0] slot_sent,
    input  logic [NUM_SLOTS-1:0] slot_ask_write,
    input  logic [NUM_SLOTS-1:0] slot_ask_exec,

    // Waiting file read port
    output logic                 read_request,
    output logic [5:0]           read_slot,
    input  logic                 read_grant,
    input  logic [LOOKUP_W-1:0]  read_data,

    // Output slot
    output logic                 request_valid,
    output logic [1:0]           request_link,
    output logic [ATSREQ_W-1:0]  request_data,
    input  logic                 request_taken,

    // Credits, one per link
    input  logic [NUM_LINKS-1:0] fil_ats_credit
);

    typedef enum logic [2:0] {
        ATS_IDLE,
        ATS_PICK,
        ATS_READ,
        ATS_CAPTURE,
        ATS_READY
    } ats_phase_t;

    ats_phase_t                phase;
    logic [NUM_LINKS-1:0]      credit;
    logic [NUM_LINKS-1:0]      credit_in;
    logic [NUM_LINKS-1:0]      unsent_any;
    logic [NUM_LINKS-1:0]      candidates;
    logic [1:0]                pointer;
    logic                      found;
    logic [1:0]                chosen_link;
    logic [SLOTS_PER_LINK-1:0] chosen_unsent;
    logic [SLOTS_PER_LINK-1:0] chosen_lowest;
    logic [3:0]                chosen_index;
    logic [1:0]                link;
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

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit <= '1;
        end else begin
            for (int link_index = 0; link_index < NUM_LINKS; link_index++) begin
                if (credit_in[link_index]) begin
                    credit[link_index] <= 1'b1;
                end else if (request_taken && (request_link == 2'(link_index))) begin
                    credit[link_index] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Choice of link and slot
    // ------------------------------------------------------------------------
    for (genvar link_index = 0; link_index < NUM_LINKS; link_index++) begin : g_unsent
        assign unsent_any[link_index] = |(slot_valid[link_index*SLOTS_PER_LINK +: SLOTS_PER_LINK]
                                        & slot_owner[link_index*SLOTS_PER_LINK +: SLOTS_PER_LINK]
                                        & ~slot_sent[link_index*SLOTS_PER_LINK +: SLOTS_PER_LINK]);
    end

    assign candidates = credit & unsent_any;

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

    always_comb begin
        for (int index = 0; index < SLOTS_PER_LINK; index++) begin
            chosen_unsent[index] = slot_valid[link*SLOTS_PER_LINK + index]
                                && slot_owner[link*SLOTS_PER_LINK + index]
                                && !slot_sent[link*SLOTS_PER_LINK + index];
        end
    end

    atc_bank_lowest #(
        .WIDTH (SLOTS_PER_LINK)
    ) u_lowest (
        .request (chosen_unsent),
        .lowest  (chosen_lowest)
    );

    atc_bank_encode #(
        .WIDTH   (SLOTS_PER_LINK),
        .INDEX_W (4)
    ) u_encode (
        .onehot (chosen_lowest),
        .index  (chosen_index)
    );

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // The link is chosen one cycle and its slot the next
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase     <= ATS_IDLE;
            pointer   <= '0;
            link      <= '0;
            read_slot <= '0;
        end else begin
            case (phase)
                ATS_IDLE: begin
                    if (found) begin
                        phase   <= ATS_PICK;
                        pointer <= chosen_link + 2'd1;
                        link    <= chosen_link;
                    end
                end
                ATS_PICK: begin
                    phase     <= ATS_READ;
                    read_slot <= {link, chosen_index};
                end
                ATS_READ: begin
                    if (read_grant) begin
                        phase <= ATS_CAPTURE;
                    end
                end
                ATS_CAPTURE: begin
                    phase <= ATS_READY;
                end
                default: begin
                    if (request_taken) begin
                        phase <= ATS_IDLE;
                    end
                end
            endcase
        end
    end

    assign read_request = (phase == ATS_READ);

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

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_data <= '0;
        end else if (phase == ATS_CAPTURE) begin
            request_data <= built;
        end
    end

    assign request_valid = (phase == ATS_READY);
    assign request_link  = read_slot[5:4];

endmodule
