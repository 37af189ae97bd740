// ============================================================================
// atc_bank_owner_find.sv: owner slot of a link in a set
// ============================================================================

module atc_bank_owner_find
    import atc_pkg::*;
(
    input  logic [1:0]                link,
    input  logic [7:0]                set,
    input  logic [NUM_SLOTS-1:0]      slot_valid,
    input  logic [NUM_SLOTS-1:0]      slot_owner,
    input  logic [NUM_SLOTS-1:0][7:0] slot_set,
    output logic [5:0]                owner_slot
);

    logic [SLOTS_PER_LINK-1:0] owner_here;
    logic [3:0]                owner_index;

    // A link owns at most one way of a set, so the match is one-hot
    always_comb begin
        for (int index = 0; index < SLOTS_PER_LINK; index++) begin
            owner_here[index] = slot_valid[link*SLOTS_PER_LINK + index]
                             && slot_owner[link*SLOTS_PER_LINK + index]
                             && (slot_set[link*SLOTS_PER_LINK + index] == set);
        end
    end

    atc_bank_encode #(
        .WIDTH   (SLOTS_PER_LINK),
        .INDEX_W (4)
    ) u_encode (
        .onehot (owner_here),
        .index  (owner_index)
    );

    assign owner_slot = {link, owner_index};

endmodule
