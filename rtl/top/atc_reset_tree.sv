// ============================================================================
// atc_reset_tree.sv: reset synchronizers and registered reset tree
// ============================================================================

module atc_reset_tree #(
    parameter int NUM_BANKS = 8,
    parameter int NUM_LINKS = 4
) (
    input  logic                 clk,
    input  logic                 mgmt_clk,
    input  logic                 rst_n,
    input  logic                 mgmt_rst_n,
    input  logic                 test_mode,

    // Core domain
    output logic                 east_async_rst_n,
    output logic [NUM_LINKS-1:0] west_async_rst_n,
    output logic                 east_rst_n,
    output logic                 west_rst_n,
    output logic                 core_handshake_rst_n,
    output logic [NUM_BANKS-1:0] bank_rst_n,

    // Management domain
    output logic                 mgmt_async_rst_n,
    output logic                 mgmt_handshake_rst_n
);

    (* keep *) logic east_sync_n;
    (* keep *) logic west_sync_n;
    logic mgmt_in_core_sync_n;
    logic mgmt_sync_n;
    logic core_in_mgmt_sync_n;

    // Copies are kept apart so that each can be placed near its loads
    (* keep *) logic bank_trunk_n;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    // Each reset is synchronized into both clock domains, so either one
    // clears both halves of the register handshake. The core reset has one
    // synchronizer at each end of the spine, so that the ports are closed by
    // a local signal. The two may release one cycle apart, which nothing
    // notices because no traffic starts before the banks' tag clear.
    (* keep *) atc_reset_sync u_east_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (east_sync_n)
    );

    (* keep *) atc_reset_sync u_west_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (west_sync_n)
    );

    atc_reset_sync u_mgmt_in_core_sync (
        .clk         (clk),
        .async_rst_n (mgmt_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (mgmt_in_core_sync_n)
    );

    atc_reset_sync u_mgmt_sync (
        .clk         (mgmt_clk),
        .async_rst_n (mgmt_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (mgmt_sync_n)
    );

    atc_reset_sync u_core_in_mgmt_sync (
        .clk         (mgmt_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_in_mgmt_sync_n)
    );

    // Port gating follows the asynchronous assertion directly
    assign east_async_rst_n = east_sync_n;
    assign mgmt_async_rst_n = mgmt_sync_n & core_in_mgmt_sync_n;

    // ------------------------------------------------------------------------
    // West port gates
    // ------------------------------------------------------------------------
    // The west outputs have 420 ps after their budget, too little for a net
    // that also reaches the spine or spans the west edge. Each link's gate is
    // therefore a third stage of its own beside that link's pins, cleared by
    // the reset pin and released one cycle after the west synchronizer.
    for (genvar l = 0; l < NUM_LINKS; l++) begin : g_west_port
        (* keep *) logic port_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                port_q <= 1'b0;
            end else begin
                port_q <= west_sync_n;
            end
        end

        assign west_async_rst_n[l] = test_mode ? west_sync_n : port_q;
    end

    // ------------------------------------------------------------------------
    // Registered tree
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        east_rst_n           <= east_sync_n;
        west_rst_n           <= west_sync_n;
        core_handshake_rst_n <= west_sync_n & mgmt_in_core_sync_n;
        bank_trunk_n         <= west_sync_n;
    end

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
        (* keep *) logic bank_copy_n;

        always_ff @(posedge clk) begin
            bank_copy_n <= bank_trunk_n;
        end

        assign bank_rst_n[b] = bank_copy_n;
    end

    always_ff @(posedge mgmt_clk) begin
        mgmt_handshake_rst_n <= mgmt_sync_n & core_in_mgmt_sync_n;
    end

endmodule
