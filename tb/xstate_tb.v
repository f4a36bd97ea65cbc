// ----------------------------------------------------------------------------
// xstate_tb.v  Unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xstate_tb;

parameter SCAN_CHAINS = 16;

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

reg core_clk = 1'b0;
reg smp_clk  = 1'b0;
reg fh_clk   = 1'b0;
reg pclk     = 1'b0;

initial begin
    #1.7;
    forever #6.0 core_clk = ~core_clk;
end

initial begin
    #0.9;
    forever #8.138 smp_clk = ~smp_clk;
end

initial begin
    #3.1;
    forever #10.0 fh_clk = ~fh_clk;
end

initial begin
    #5.3;
    forever #20.0 pclk = ~pclk;
end

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

reg         rst_n      = 1'b1;
reg  [12:0] apb_addr   = 13'd0;
reg         apb_sel    = 1'b0;
reg         apb_enable = 1'b0;
reg         apb_write  = 1'b0;
reg  [31:0] apb_wdata  = 32'd0;
reg  [3:0]  apb_strb   = 4'd0;
wire [31:0] apb_rdata;
wire        apb_ready;
wire        apb_slverr;
wire [31:0] bin_data;
wire [11:0] bin_tag;
wire        bin_valid;
wire [SCAN_CHAINS-1:0] scan_out;

eboli_prach dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .smp_clk    (smp_clk),
    .iq_data    (32'd0),
    .iq_ant     (1'b0),
    .iq_valid   (1'b0),
    .iq_slot    (1'b0),
    .fh_clk     (fh_clk),
    .bin_data   (bin_data),
    .bin_tag    (bin_tag),
    .bin_valid  (bin_valid),
    .bin_ready  (1'b1),
    .pclk       (pclk),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .apb_prot   (3'd0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
);

// ----------------------------------------------------------------------------
// Output checks
// ----------------------------------------------------------------------------

// Every output is sampled on each rising edge of its own clock, from the
// first pclk edge after rst_n falls. apb_rdata and bin_data count only in the
// cycles that qualify them, and scan_out is reported but never fails the
// run, because it carries no function in functional mode.
reg    checking = 1'b0;
real   first_unknown [0:6];
integer sampled      [0:6];
integer unknown      [0:6];
integer index;

initial begin
    for (index = 0; index < 7; index = index + 1) begin
        sampled[index]       = 0;
        unknown[index]       = 0;
        first_unknown[index] = -1.0;
    end
end

task sample;
    input integer which;
    input         is_unknown;
    begin
        sampled[which] = sampled[which] + 1;
        if (is_unknown) begin
            if (unknown[which] == 0)
                first_unknown[which] = $realtime;
            unknown[which] = unknown[which] + 1;
        end
    end
endtask

always @(posedge pclk) begin
    if (checking) begin
        sample(0, ^apb_ready === 1'bx);
        sample(1, ^apb_slverr === 1'bx);
        if (apb_sel & apb_enable & (apb_ready === 1'b1))
            sample(2, ^apb_rdata === 1'bx);
    end
end

always @(posedge fh_clk) begin
    if (checking) begin
        sample(3, ^bin_valid === 1'bx);
        sample(4, ^bin_tag === 1'bx);
        if (bin_valid === 1'b1)
            sample(5, ^bin_data === 1'bx);
    end
end

always @(posedge core_clk) begin
    if (checking)
        sample(6, ^scan_out === 1'bx);
end

// ----------------------------------------------------------------------------
// APB master
// ----------------------------------------------------------------------------

// Inputs change 1 ns after a pclk edge and the response is taken at the
// falling edge, as in the top-level testbench.
integer errors = 0;

task apb_access;
    input         write;
    input  [12:0] address;
    input  [31:0] wdata;
    input         check_data;
    input  [31:0] expected;
    input         expected_slverr;
    integer       cycles;
    begin
        @(posedge pclk);
        #1.0;
        apb_addr   = address;
        apb_write  = write;
        apb_wdata  = wdata;
        apb_strb   = write ? 4'hf : 4'h0;
        apb_sel    = 1'b1;
        @(posedge pclk);
        #1.0;
        apb_enable = 1'b1;
        cycles     = 0;
        @(negedge pclk);
        while (apb_ready !== 1'b1 && cycles < 100) begin
            @(negedge pclk);
            cycles = cycles + 1;
        end
        if (apb_ready !== 1'b1 || apb_slverr !== expected_slverr
            || (check_data && apb_rdata !== expected)) begin
            $display("xstate: access %s %04x gave ready %b slverr %b rdata %08x",
                     write ? "write" : "read", address, apb_ready, apb_slverr, apb_rdata);
            errors = errors + 1;
        end
        @(posedge pclk);
        #1.0;
        apb_sel    = 1'b0;
        apb_enable = 1'b0;
        apb_write  = 1'b0;
        apb_strb   = 4'h0;
    end
endtask

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------

real    reset_ns;
real    window_us;
real    start_ns;
integer pclk_edge;
reg     failed;

initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
        reset_ns = 80.0;
    if (!$value$plusargs("window_us=%f", window_us))
        window_us = 20.0;

    // free-running start with every flop unknown
    #200.0;

    if ($test$plusargs("no_reset"))
        reset_ns = 0.0;
    else begin
        rst_n = 1'b0;
        #(reset_ns);
        rst_n = 1'b1;
    end
    start_ns = $realtime;

    // first setup cycle ends on the third pclk edge after the release
    for (pclk_edge = 0; pclk_edge < 2; pclk_edge = pclk_edge + 1)
        @(posedge pclk);
    #1.0;

    // ID, STATUS, a kernel word, an unmapped word, then ENABLE
    apb_access(1'b0, 13'h000,  32'd0,          1'b1, 32'h5052_4143, 1'b0);
    apb_access(1'b0, 13'h008,  32'd0,          1'b0, 32'd0,         1'b0);
    apb_access(1'b1, 13'h1004, 32'h1234_5678,  1'b1, 32'd0,         1'b0);
    apb_access(1'b0, 13'h1004, 32'd0,          1'b1, 32'h1234_5678, 1'b0);
    apb_access(1'b0, 13'h100,  32'd0,          1'b1, 32'd0,         1'b1);
    apb_access(1'b1, 13'h004,  32'h0000_0001,  1'b1, 32'd0,         1'b0);
    apb_access(1'b0, 13'h004,  32'd0,          1'b1, 32'h0000_0001, 1'b0);
    apb_access(1'b0, 13'h008,  32'd0,          1'b0, 32'd0,         1'b0);

    if ($realtime - start_ns < window_us * 1000.0)
        #(window_us * 1000.0 - ($realtime - start_ns));

    failed = errors != 0;
    $display("xstate: reset %0.1f ns, outputs sampled for %0.1f us from rst_n falling",
             reset_ns, ($realtime - start_ns + reset_ns) / 1000.0);
    report(0, "apb_ready ", "every pclk cycle", 1'b1);
    report(1, "apb_slverr", "every pclk cycle", 1'b1);
    report(2, "apb_rdata ", "completing cycles", 1'b1);
    report(3, "bin_valid ", "every fh_clk cycle", 1'b1);
    report(4, "bin_tag   ", "every fh_clk cycle", 1'b1);
    report(5, "bin_data  ", "cycles with bin_valid", 1'b1);
    report(6, "scan_out  ", "every core_clk cycle, not checked", 1'b0);

    if (failed)
        $display("xstate: FAIL, %0d access errors, unknown outputs listed above", errors);
    else
        $display("xstate: pass");
    $finish;
end

initial begin
    #200.0;
    @(posedge pclk);
    checking = 1'b1;
end

task report;
    input integer    which;
    input [10*8-1:0] name;
    input [40*8-1:0] cycles;
    input            counts;
    begin
        if (unknown[which] == 0)
            $display("xstate: %0s  defined   %6d samples (%0s)", name, sampled[which], cycles);
        else
            $display("xstate: %0s  UNKNOWN   %6d of %0d samples (%0s), first at %0.3f us",
                     name, unknown[which], sampled[which], cycles, first_unknown[which] / 1000.0);
        if (counts && unknown[which] != 0)
            failed = 1'b1;
    end
endtask

endmodule
