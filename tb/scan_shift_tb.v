// ----------------------------------------------------------------------------
// scan_shift_tb.v  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifndef CHAINS
`define CHAINS 16
`endif

localparam integer CHAINS      = `CHAINS;
localparam integer PERIOD      = 40;
localparam integer MAX_LENGTH  = 1200;
localparam integer MAX_CYCLES  = 5 * MAX_LENGTH;

// ----------------------------------------------------------------------------
// Device
// ----------------------------------------------------------------------------
reg               clock;
reg               rst_n;
reg  [CHAINS-1:0] scan_in;
wire [CHAINS-1:0] scan_out;

eboli_prach dut (
    .core_clk   (clock),
    .rst_n      (rst_n),
    .smp_clk    (clock),
    .iq_data    (32'd0),
    .iq_ant     (1'b0),
    .iq_valid   (1'b0),
    .iq_slot    (1'b0),
    .fh_clk     (clock),
    .bin_data   (),
    .bin_tag    (),
    .bin_valid  (),
    .bin_ready  (1'b0),
    .pclk       (clock),
    .apb_addr   (13'd0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'd0),
    .apb_strb   (4'd0),
    .apb_prot   (3'd0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
);

// ----------------------------------------------------------------------------
// Chain lengths
// ----------------------------------------------------------------------------
integer    length [0:CHAINS-1];
reg [8*256-1:0] length_file;
integer    longest;
integer    chain;

// ----------------------------------------------------------------------------
// Patterns
// ----------------------------------------------------------------------------
// Each chain gets runs of zeros, ones, pseudo-random bits and 0101, each as
// long as the longest chain, so every flop holds both values. Random bits
// then push the last run out. The run with rst_n low ends once the random
// run is out, so its 0101 bits are shifted in but not compared.
reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
reg [31:0]       random [0:CHAINS-1];

function [31:0] next_random;
    input [31:0] state;
    begin
        next_random = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    end
endfunction

function pattern_bit;
    input integer cycle;
    input integer index;
    begin
        case (cycle / longest)
            0:       pattern_bit = 1'b0;
            1:       pattern_bit = 1'b1;
            3:       pattern_bit = cycle[0];
            default: pattern_bit = random[index][0];
        endcase
    end
endfunction

// ----------------------------------------------------------------------------
// Shift
// ----------------------------------------------------------------------------
integer cycle;
integer cycles;
integer origin;
integer compared   [0:CHAINS-1];
integer mismatches [0:CHAINS-1];
integer unknown    [0:CHAINS-1];
integer first_bad  [0:CHAINS-1];
integer failed;
reg     reset_low;

initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
        $display("scan shift: FAIL, no +lengths file");
        $finish;
    end
    $readmemh(length_file, length);
    reset_low = $test$plusargs("reset_low");

    longest = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] === 32'bx || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
            $display("scan shift: FAIL, chain %0d has no usable length", chain);
            $finish;
        end
        if (length[chain] > longest)
            longest = length[chain];
        random[chain]     = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        compared[chain]   = 0;
        mismatches[chain] = 0;
        unknown[chain]    = 0;
        first_bad[chain]  = -1;
    end
    cycles = (reset_low ? 4 : 5) * longest;

    clock   = 1'b0;
    rst_n   = !reset_low;
    scan_in = {CHAINS{1'b0}};
    #(PERIOD);

    // Inputs change while the clock is low, and the output is read half a
    // period after the rising edge, when every flop has settled.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            scan_in[chain] = pattern_bit(cycle, chain);
            random[chain]  = next_random(random[chain]);
        end
        sent[cycle] = scan_in;
        #(PERIOD / 2) clock = 1'b1;
        #(PERIOD / 2) clock = 1'b0;

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            origin = cycle - length[chain] + 1;
            if (origin >= 0) begin
                compared[chain] = compared[chain] + 1;
                if (scan_out[chain] !== sent[origin][chain]) begin
                    mismatches[chain] = mismatches[chain] + 1;
                    if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
                        unknown[chain] = unknown[chain] + 1;
                    if (first_bad[chain] < 0)
                        first_bad[chain] = cycle;
                end
            end
        end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (mismatches[chain] == 0)
            $display("scan chain %2d length %4d: pass, %0d bits", chain, length[chain], compared[chain]);
        else begin
            $display("scan chain %2d length %4d: FAIL, %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                     chain, length[chain], mismatches[chain], compared[chain], unknown[chain], first_bad[chain]);
            failed = failed + 1;
        end
    end
    if (failed == 0)
        $display("scan shift: pass, %0d chains, %0d cycles, rst_n %0d", CHAINS, cycles, rst_n);
    else
        $display("scan shift: FAIL, %0d of %0d chains, rst_n %0d", failed, CHAINS, rst_n);
    $finish;
end

endmodule
