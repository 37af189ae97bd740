// ============================================================================
// atc_reg_core.sv: core-side registers, event counters and access
// ============================================================================

module atc_reg_core
    import atc_pkg::*;
#(
    parameter int NUM_BANKS = 8
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      handshake_rst_n,
    input  logic                      banks_ready,

    // Crossing from the management clock
    input  logic                      request_toggle,
    input  logic                      hold_write,
    input  logic [15:0]               hold_addr,
    input  logic [31:0]               hold_wdata,
    output logic                      ack_toggle,
    output logic [31:0]               core_rdata,

    // Bank events
    input  logic [NUM_BANKS-1:0]      evt_corrected,
    input  logic [NUM_BANKS-1:0]      evt_uncorrectable,
    input  logic [NUM_BANKS-1:0]      evt_parity,
    input  logic [NUM_BANKS-1:0]      evt_drop_valid,
    input  logic [NUM_BANKS-1:0][1:0] evt_drop_link,

    // Error injection commands per bank
    output logic [NUM_BANKS-1:0]      inject_valid,
    output logic [NUM_BANKS-1:0][2:0] inject_control,
    input  logic [NUM_BANKS-1:0]      inject_taken
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [15:0] ADDR_ID            = 16'h0000;
    localparam logic [15:0] ADDR_CONFIG        = 16'h0004;
    localparam logic [15:0] ADDR_STATUS        = 16'h0008;
    localparam logic [15:0] ADDR_INJECT        = 16'h0010;
    localparam logic [15:0] ADDR_DROPPED       = 16'h0020;
    localparam logic [15:0] ADDR_CORRECTED     = 16'h0030;
    localparam logic [15:0] ADDR_UNCORRECTABLE = 16'h0034;
    localparam logic [15:0] ADDR_PARITY        = 16'h0038;

    localparam logic [31:0] ID_VALUE           = 32'h4154_4331;

    // Counter order: dropped per link, corrected, uncorrectable, parity
    localparam int NUM_COUNTERS     = NUM_LINKS + 3;
    localparam int COUNT_CORRECTED  = NUM_LINKS;
    localparam int COUNT_UNCORRECT  = NUM_LINKS + 1;
    localparam int COUNT_PARITY     = NUM_LINKS + 2;

    logic                                       request_seen;
    logic                                       pending;
    logic                                       access_write;
    logic [15:0]                                access_addr;
    logic [31:0]                                access_wdata;
    logic                                       write_strobe;

    logic [31:0]                                inject_value;
    logic [NUM_BANKS-1:0]                       inject_tag;
    logic [NUM_BANKS-1:0][1:0]                  inject_count;
    logic [NUM_COUNTERS-1:0][NUM_BANKS-1:0]     event_in;
    logic [NUM_COUNTERS-1:0][3:0]               increment;
    logic [NUM_COUNTERS-1:0][15:0]              counter;
    logic [NUM_COUNTERS-1:0]                    counter_clear;
    logic [31:0]                                read_value;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    // A toggle that differs from the acknowledge starts an access. The held
    // address and data are sampled one cycle after the toggle is seen and
    // the access completes one cycle later.
    atc_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (handshake_rst_n),
        .async_in (request_toggle),
        .sync_out (request_seen)
    );

    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            pending    <= 1'b0;
            ack_toggle <= 1'b0;
        end else if (pending) begin
            pending    <= 1'b0;
            ack_toggle <= ~ack_toggle;
        end else if (request_seen != ack_toggle) begin
            pending    <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!pending && (request_seen != ack_toggle)) begin
            access_write <= hold_write;
            access_addr  <= hold_addr;
            access_wdata <= hold_wdata;
        end
    end

    assign write_strobe = pending & access_write;

    // ------------------------------------------------------------------------
    // Error injection
    // ------------------------------------------------------------------------
    // Each bank keeps its own command until the fill arbiter sends it. A
    // write sets the kinds that it names and leaves the other kind pending,
    // so no command is lost while a bank has no fill queue credit. A bank
    // number beyond the bank count sends nothing.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inject_value <= '0;
        end else if (write_strobe && (access_addr == ADDR_INJECT)) begin
            inject_value <= access_wdata & 32'h0000_00f7;
        end
    end

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_inject
        logic       write_bank;
        logic [1:0] bits;

        assign write_bank = write_strobe
                          && (access_addr == ADDR_INJECT)
                          && (access_wdata[7:4] == 4'(b));
        assign bits       = (access_wdata[2:1] == 2'd3) ? 2'd0 : access_wdata[2:1];

        // The valid flag has a flop of its own, because it crosses the spine
        // to the fill arbiter.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                inject_valid[b] <= 1'b0;
                inject_tag[b]   <= 1'b0;
                inject_count[b] <= '0;
            end else begin
                if (write_bank && (access_wdata[0] || (bits != 2'd0))) begin
                    inject_valid[b] <= 1'b1;
                end else if (inject_taken[b]) begin
                    inject_valid[b] <= 1'b0;
                end

                if (write_bank && access_wdata[0]) begin
                    inject_tag[b] <= 1'b1;
                end else if (inject_taken[b]) begin
                    inject_tag[b] <= 1'b0;
                end

                if (write_bank && (bits != 2'd0)) begin
                    inject_count[b] <= bits;
                end else if (inject_taken[b]) begin
                    inject_count[b] <= '0;
                end
            end
        end

        assign inject_control[b] = {inject_tag[b], inject_count[b]};
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    for (genvar l = 0; l < NUM_LINKS; l++) begin : g_drop
        for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
            assign event_in[l][b] = evt_drop_valid[b] & (evt_drop_link[b] == 2'(l));
        end
    end

    assign event_in[COUNT_CORRECTED] = evt_corrected;
    assign event_in[COUNT_UNCORRECT] = evt_uncorrectable;
    assign event_in[COUNT_PARITY]    = evt_parity;

    for (genvar n = 0; n < NUM_COUNTERS; n++) begin : g_event
        logic [NUM_BANKS-1:0] event_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                event_q      <= '0;
                increment[n] <= '0;
            end else begin
                logic [3:0] sum;
                sum = '0;
                for (int b = 0; b < NUM_BANKS; b++) begin
                    sum = sum + 4'(event_q[b]);
                end
                event_q      <= event_in[n];
                increment[n] <= sum;
            end
        end
    end

    always_comb begin
        for (int l = 0; l < NUM_LINKS; l++) begin
            counter_clear[l] = write_strobe && (access_addr == (ADDR_DROPPED + 16'(4 * l)));
        end
        counter_clear[COUNT_CORRECTED] = write_strobe && (access_addr == ADDR_CORRECTED);
        counter_clear[COUNT_UNCORRECT] = write_strobe && (access_addr == ADDR_UNCORRECTABLE);
        counter_clear[COUNT_PARITY]    = write_strobe && (access_addr == ADDR_PARITY);
    end

    // A clear keeps the events of its own cycle; counts saturate at 16 bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            counter <= '0;
        end else begin
            for (int n = 0; n < NUM_COUNTERS; n++) begin
                logic [16:0] sum;
                sum = {1'b0, counter[n]} + 17'(increment[n]);
                if (counter_clear[n]) begin
                    counter[n] <= 16'(increment[n]);
                end else if (sum[16]) begin
                    counter[n] <= 16'hFFFF;
                end else begin
                    counter[n] <= sum[15:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    always_comb begin
        read_value = '0;
        case (access_addr)
            ADDR_ID:            read_value = ID_VALUE;
            ADDR_CONFIG:        read_value = {16'd0, 8'(SLOTS_PER_LINK), 4'(NUM_LINKS), 4'(NUM_BANKS)};
            ADDR_STATUS:        read_value = {31'd0, banks_ready};
            ADDR_INJECT:        read_value = inject_value;
            ADDR_CORRECTED:     read_value = {16'd0, counter[COUNT_CORRECTED]};
            ADDR_UNCORRECTABLE: read_value = {16'd0, counter[COUNT_UNCORRECT]};
            ADDR_PARITY:        read_value = {16'd0, counter[COUNT_PARITY]};
            default: begin
                for (int l = 0; l < NUM_LINKS; l++) begin
                    if (access_addr == (ADDR_DROPPED + 16'(4 * l))) begin
                        read_value = {16'd0, counter[l]};
                    end
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_rdata <= '0;
        end else if (pending) begin
            core_rdata <= read_value;
        end
    end

endmodule
