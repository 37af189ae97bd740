// ============================================================================
// atc_reg_driver.sv: register port requester on mgmt_clk
// ============================================================================

`timescale 1ns / 1ps

module atc_reg_driver (
    input  logic        mgmt_clk,
    input  logic        mgmt_rst_n,
    input  logic        rst_n,
    input  logic        checks_on,
    output logic        reg_req,
    output logic        reg_write,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    import atc_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Access state
    // ------------------------------------------------------------------------
    bit          command_pending = 0;
    bit          command_write   = 0;
    logic [15:0] command_addr    = '0;
    logic [31:0] command_wdata   = '0;
    bit          active          = 0;
    bit          done            = 0;
    bit          aborted         = 0;
    logic [31:0] result          = '0;
    int          waited          = 0;
    int          timeout         = 1200;
    bit          ack_before      = 0;
    longint      mgmt_cycle      = 0;
    longint      request_cycle   = 0;
    longint      ack_count       = 0;
    int          latency         = 0;

    initial begin
        reg_req   = 1'b0;
        reg_write = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
    end

    // ------------------------------------------------------------------------
    // Port checks
    // ------------------------------------------------------------------------
    always @(posedge mgmt_clk) begin
        mgmt_cycle <= mgmt_cycle + 1;
        if (checks_on) begin
            if (reg_ack && (!mgmt_rst_n || !rst_n))
                bench_fail($sformatf("reg_ack high during a reset (mgmt_rst_n %0b rst_n %0b)",
                                     mgmt_rst_n, rst_n));
            else if (reg_ack && !reg_req)
                bench_fail("reg_ack with no access in flight");
            if (reg_ack && ack_before)
                bench_fail("reg_ack longer than one mgmt_clk cycle");
        end
        ack_before <= reg_ack;
    end

    // ------------------------------------------------------------------------
    // Requester: reset with mgmt_rst_n, one access at a time
    // ------------------------------------------------------------------------
    always @(posedge mgmt_clk or negedge mgmt_rst_n) begin
        if (!mgmt_rst_n) begin
            if (active)
                aborted = 1;
            active   = 0;
            reg_req <= 1'b0;
        end else if (active) begin
            if (reg_ack) begin
                result   = reg_rdata;
                latency  = int'(mgmt_cycle - request_cycle);
                active   = 0;
                done     = 1;
                ack_count++;
                reg_req <= 1'b0;
            end else begin
                waited++;
                if (waited > timeout) begin
                    bench_fail($sformatf("register %s of %04h not acknowledged in %0d mgmt_clk cycles",
                                         command_write ? "write" : "read", command_addr, timeout));
                    active   = 0;
                    aborted  = 1;
                    reg_req <= 1'b0;
                end
            end
        end else if (command_pending) begin
            reg_req        <= 1'b1;
            reg_write      <= command_write;
            reg_addr       <= command_addr;
            reg_wdata      <= command_wdata;
            command_pending = 0;
            active          = 1;
            waited          = 0;
            request_cycle   = mgmt_cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Tasks for the test sequence
    // ------------------------------------------------------------------------
    task automatic start(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
        wait (!command_pending && !active);
        command_write   = write;
        command_addr    = addr;
        command_wdata   = wdata;
        done            = 0;
        aborted         = 0;
        command_pending = 1;
    endtask

    task automatic finish(output logic [31:0] data, output bit ok);
        wait (done || aborted || (!command_pending && !active));
        data = result;
        ok   = done && !aborted;
    endtask

    task automatic read(input logic [15:0] addr, output logic [31:0] data);
        bit ok;
        start(1'b0, addr, '0);
        finish(data, ok);
        if (!ok)
            bench_fail($sformatf("register read of %04h did not complete", addr));
    endtask

    task automatic write(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit          ok;
        start(1'b1, addr, data);
        finish(unused, ok);
        if (!ok)
            bench_fail($sformatf("register write of %04h did not complete", addr));
    endtask

    task automatic expect_value(input logic [15:0] addr, input logic [31:0] mask,
                                input logic [31:0] value, input string name);
        logic [31:0] data;
        read(addr, data);
        if ((data & mask) != (value & mask))
            bench_fail($sformatf("register %s (%04h) reads %08h, expected %08h", name, addr,
                                 data & mask, value & mask));
    endtask

endmodule
