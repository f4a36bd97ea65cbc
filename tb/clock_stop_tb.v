// ----------------------------------------------------------------------------
// clock_stop_tb.v  Root clock gate stop and restart latency
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clock_stop_tb;

parameter SCAN_CHAINS = 16;

localparam real    CORE_HALF_NS = 6.0;
localparam integer PHASES       = 24;
localparam integer SAMPLE_STEPS = 12;

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

reg     core_clk     = 1'b0;
reg     smp_clk      = 1'b0;
reg     fh_clk       = 1'b0;
reg     pclk         = 1'b0;
real    core_rise_ns = -1.0;
real    core_fall_ns = -1.0;
integer core_cycle   = 0;

// The edge time and the cycle count are updated ahead of the edge itself,
// so the gated-edge monitor always sees them current.
initial begin
    #1.7;
    forever begin
        #(CORE_HALF_NS);
        if (core_clk) begin
            core_fall_ns = $realtime;
            core_clk     = 1'b0;
        end else begin
            core_cycle   = core_cycle + 1;
            core_rise_ns = $realtime;
            core_clk     = 1'b1;
        end
    end
end

initial begin
    #0.9;
    forever #8.138 smp_clk = ~smp_clk;
end

initial begin
    #3.1;
    forever #10.0 fh_clk = ~fh_clk;
end

// A pclk low phase can be stretched so that the next rising edge comes a
// set time after a core_clk rise. This sweeps the request phase.
real  pclk_align = -1.0;
event pclk_aligned;

initial begin
    #5.3;
    forever begin
        #20.0;
        pclk = 1'b1;
        #20.0;
        pclk = 1'b0;
        if (pclk_align >= 0.0) begin
            #20.0;
            @(posedge core_clk);
            #(pclk_align);
            pclk_align = -1.0;
            pclk = 1'b1;
            -> pclk_aligned;
            #20.0;
            pclk = 1'b0;
        end
    end
end

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

reg         rst_n      = 1'b0;
reg         iq_valid   = 1'b0;
reg         iq_slot    = 1'b0;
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
    .iq_valid   (iq_valid),
    .iq_slot    (iq_slot),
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
// Probes
// ----------------------------------------------------------------------------

// The script writes the probes of the two request flops, the region release
// flop and the input of the enable register, whose names come from the
// netlist.
wire gated_clock = dut.\u_clock_reset.u_core_clock_gate.u_cell .GCLK;
wire kernel_request_q;
wire sample_request_q;
wire release_q;
wire enable_d;

`include "clock_stop_probes.vh"

// ----------------------------------------------------------------------------
// Gated pulses
// ----------------------------------------------------------------------------

reg     checking         = 1'b0;
integer errors           = 0;
integer pulses           = 0;
integer last_gated_cycle = 0;
real    gated_rise_ns    = -1.0;

task fail;
    input [80*8-1:0] message;
    begin
        errors = errors + 1;
        if (errors <= 10)
            $display("clock stop: %0.3f us: %0s", $realtime / 1000.0, message);
    end
endtask

function same_time;
    input real first;
    input real second;
    begin
        same_time = (first - second < 0.0005) && (second - first < 0.0005);
    end
endfunction

always @(gated_clock) begin
    if (gated_clock === 1'b1)
        last_gated_cycle = core_cycle;
    if (checking) begin
        if (gated_clock === 1'b1) begin
            if (!same_time(core_rise_ns, $realtime))
                fail("gated rising edge without a core_clk rising edge");
            gated_rise_ns = $realtime;
        end else if (gated_clock === 1'b0) begin
            if (!same_time(core_fall_ns, $realtime))
                fail("gated falling edge without a core_clk falling edge");
            else if (!same_time($realtime - gated_rise_ns, CORE_HALF_NS))
                fail("gated pulse shorter than the core_clk high time");
            pulses = pulses + 1;
        end else
            fail("gated clock unknown");
    end
end

// ----------------------------------------------------------------------------
// Latencies
// ----------------------------------------------------------------------------

// A latency is counted in core_clk rising edges after a request flop's
// output changes, up to and including the first or the last gated edge.
// Source 0 is the kernel request and source 1 the sample domain's.
integer limit;
integer source;
integer request_rise_cycle = 0;
integer request_fall_cycle = 0;
integer release_rise_cycle = 0;
integer enable_fall_cycle  = 0;
reg     start_pending      = 1'b0;
integer start_worst [0:1];
integer start_best  [0:1];
integer stop_worst  [0:1];
integer stop_best   [0:1];
integer starts      [0:1];
real    phase_low   [0:1];
real    phase_high  [0:1];

initial begin
    for (source = 0; source < 2; source = source + 1) begin
        start_worst[source] = 0;
        start_best[source]  = 99;
        stop_worst[source]  = 0;
        stop_best[source]   = 99;
        starts[source]      = 0;
        phase_low[source]   = 99.0;
        phase_high[source]  = -1.0;
    end
    source = 0;
end

task request_change;
    input value;
    real  phase;
    begin
        if (checking && value === 1'b1) begin
            request_rise_cycle = core_cycle;
            start_pending      = 1'b1;
            phase              = $realtime - core_rise_ns;
            if (phase < phase_low[source])
                phase_low[source] = phase;
            if (phase > phase_high[source])
                phase_high[source] = phase;
        end else if (checking && value === 1'b0)
            request_fall_cycle = core_cycle;
    end
endtask

always @(kernel_request_q)
    if (source == 0)
        request_change(kernel_request_q);

always @(sample_request_q)
    if (source == 1)
        request_change(sample_request_q);

always @(posedge gated_clock) begin
    if (checking && start_pending) begin
        start_pending  = 1'b0;
        starts[source] = starts[source] + 1;
        if (core_cycle - request_rise_cycle > start_worst[source])
            start_worst[source] = core_cycle - request_rise_cycle;
        if (core_cycle - request_rise_cycle < start_best[source])
            start_best[source] = core_cycle - request_rise_cycle;
    end
end

always @(posedge release_q)
    release_rise_cycle = core_cycle;

always @(negedge enable_d)
    enable_fall_cycle = core_cycle;

// Waits until eight core cycles pass without a gated edge, and fails when
// the clock keeps running.
task wait_stopped;
    input [40*8-1:0] where;
    integer waited;
    begin
        waited = 0;
        while (core_cycle - last_gated_cycle < 8 && waited < 400) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (core_cycle - last_gated_cycle < 8) begin
            $display("clock stop: %0.3f us: gated clock still running %0s",
                     $realtime / 1000.0, where);
            errors = errors + 1;
        end
    end
endtask

task stop_figure;
    begin
        if (last_gated_cycle - request_fall_cycle > stop_worst[source])
            stop_worst[source] = last_gated_cycle - request_fall_cycle;
        if (last_gated_cycle - request_fall_cycle < stop_best[source])
            stop_best[source] = last_gated_cycle - request_fall_cycle;
    end
endtask

// ----------------------------------------------------------------------------
// APB master
// ----------------------------------------------------------------------------

task apb_access;
    input         write;
    input  [12:0] address;
    input  [31:0] wdata;
    input real    phase;
    output [31:0] rdata;
    integer       cycles;
    begin
        // kern_wait changes 1 ns after the pclk edge that ends the setup
        // cycle, which comes 40 ns after the aligned edge
        if (phase >= 0.0) begin
            pclk_align = phase - 5.0;
            if (pclk_align < 0.0)
                pclk_align = pclk_align + 2.0 * CORE_HALF_NS;
            @(pclk_aligned);
        end else
            @(posedge pclk);
        #1.0;
        apb_addr  = address;
        apb_write = write;
        apb_wdata = wdata;
        apb_strb  = write ? 4'hf : 4'h0;
        apb_sel   = 1'b1;
        @(posedge pclk);
        #1.0;
        apb_enable = 1'b1;
        cycles     = 0;
        @(negedge pclk);
        while (apb_ready !== 1'b1 && cycles < 100) begin
            @(negedge pclk);
            cycles = cycles + 1;
        end
        rdata = apb_rdata;
        if (apb_ready !== 1'b1 || apb_slverr !== 1'b0) begin
            $display("clock stop: access to %04x gave ready %b slverr %b",
                     address, apb_ready, apb_slverr);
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

integer     step;
reg  [31:0] status;
integer     chip_release_stop;
integer     chip_enable_stop;
integer     core_release_stop;
integer     core_enable_stop;

initial begin
    if (!$value$plusargs("limit=%d", limit))
        limit = 4;

    // chip reset with every clock running
    #100.0;
    checking = 1'b1;
    rst_n    = 1'b1;
    repeat (4)
        @(posedge core_clk);
    wait_stopped("after the chip reset");
    chip_release_stop = last_gated_cycle - release_rise_cycle;
    chip_enable_stop  = last_gated_cycle - enable_fall_cycle;

    // kernel window refused until CORE_IN_RESET reads 0
    status = 32'h4;
    while (status[2])
        apb_access(1'b0, 13'h008, 32'd0, -1.0, status);

    // kernel accesses, the request phase swept across a core_clk cycle
    source = 0;
    for (step = 0; step < PHASES; step = step + 1) begin
        apb_access(step[0], 13'h1000 + 4 * step, 32'h0101_0101 * step,
                   0.25 + step * 2.0 * CORE_HALF_NS / PHASES, status);
        wait_stopped("after a kernel access");
        stop_figure;
    end

    // Occasions opened by a slot strobe and closed by clearing ENABLE. The
    // start offset is never reached, so no word enters the core. The strobe
    // moves by one smp_clk cycle each time, which moves the request by
    // 4.276 ns against core_clk.
    source = 1;
    apb_access(1'b1, 13'h010, 32'h0000_0003, -1.0, status);
    apb_access(1'b1, 13'h01c, 32'h0000_ffff, -1.0, status);
    for (step = 0; step < SAMPLE_STEPS; step = step + 1) begin
        apb_access(1'b1, 13'h004, 32'h0000_0001, -1.0, status);
        status = 32'h10;
        while (status[4])
            apb_access(1'b0, 13'h008, 32'd0, -1.0, status);
        wait_stopped("before a slot strobe");
        repeat (step + 1)
            @(posedge smp_clk);
        #1.0;
        iq_valid = 1'b1;
        iq_slot  = 1'b1;
        @(posedge smp_clk);
        #1.0;
        iq_valid = 1'b0;
        iq_slot  = 1'b0;
        repeat (20)
            @(posedge core_clk);
        apb_access(1'b1, 13'h004, 32'h0000_0000, -1.0, status);
        wait_stopped("after an occasion");
        stop_figure;
    end

    // core soft reset set and cleared
    source = 2;
    apb_access(1'b1, 13'h004, 32'h0000_0002, -1.0, status);
    apb_access(1'b1, 13'h004, 32'h0000_0000, -1.0, status);
    repeat (4)
        @(posedge core_clk);
    wait_stopped("after the core soft reset");
    core_release_stop = last_gated_cycle - release_rise_cycle;
    core_enable_stop  = last_gated_cycle - enable_fall_cycle;

    // figures
    for (source = 0; source < 2; source = source + 1) begin
        $display("clock stop: %0s %2d requests at %5.2f to %5.2f ns after core_clk rises, start %0d to %0d cycles, stop %0d to %0d cycles (limit %0d)",
                 source ? "core_clk_req" : "kern_wait   ", starts[source],
                 phase_low[source], phase_high[source], start_best[source], start_worst[source],
                 stop_best[source], stop_worst[source], limit);
        if (start_worst[source] > limit || stop_worst[source] > limit)
            fail(source ? "core_clk_req latency over the limit" : "kern_wait latency over the limit");
    end
    $display("clock stop: chip reset, last gated edge %0d cycles after the release flop, %0d after the last request (limit 2)",
             chip_release_stop, chip_enable_stop);
    $display("clock stop: core reset, last gated edge %0d cycles after the release flop, %0d after the last request (limit 2)",
             core_release_stop, core_enable_stop);
    $display("clock stop: %0d gated pulses checked, high time %0.3f ns", pulses, CORE_HALF_NS);

    if (starts[0] != PHASES || starts[1] != SAMPLE_STEPS)
        fail("request without a gated edge");
    if (chip_enable_stop > 2 || core_enable_stop > 2)
        fail("stop latency after a reset over the limit");

    if (errors == 0)
        $display("clock stop: pass");
    else
        $display("clock stop: FAIL, %0d errors", errors);
    $finish;
end

endmodule
