// ----------------------------------------------------------------------------
// comp_fir.v  Compensation FIR, decimation by 2, shift-add taps
// ----------------------------------------------------------------------------

module comp_fir (
    input  wire               smp_clk,
    input  wire               smp_rst_n,

    input  wire               in_valid,
    input  wire               in_ant,
    input  wire               in_restart,
    input  wire [2:0]         in_origin_occ,
    input  wire [2:0]         in_occ,
    input  wire               in_open,
    input  wire signed [17:0] in_i,
    input  wire signed [17:0] in_q,

    output reg                fir_valid,
    output reg                fir_ant,
    output reg                fir_restart,
    output reg  [2:0]         fir_origin_occ,
    output reg  [2:0]         fir_occ,
    output reg                fir_open,
    output wire signed [17:0] fir_i,
    output wire signed [17:0] fir_q
);

    localparam TAPS    = 23;
    localparam LINE    = 18 * TAPS;
    localparam TAG     = 8;
    localparam ACC     = 35;

    // ========================================================================
    // Delay line control
    // ========================================================================

    // One output takes four cycles, and the two antennas share the
    // arithmetic.
    //
    // An antenna's line must hold still while its job reads it. A sample
    // that arrives in that time waits in the antenna's pending register and
    // is shifted in when the job ends. A job of antenna 1 that waited four
    // cycles for antenna 0 ends on the edge of its next arrival, so the held
    // sample and the arrival then enter the line together, in that order.
    reg [1:0]      odd_next;
    reg [1:0]      restart_held;
    reg [2:0]      origin_held0;
    reg [2:0]      origin_held1;
    reg [1:0]      busy;
    reg [1:0]      request;
    reg [1:0]      pending;
    reg [TAG-1:0]  job_tag0;
    reg [TAG-1:0]  job_tag1;

    reg            job_running;
    reg            job_ant;
    reg [1:0]      job_phase;

    wire           index_odd     = !in_restart && odd_next[in_ant];
    wire           restart_now   = in_restart || restart_held[in_ant];
    wire [2:0]     origin_now    = in_restart ? in_origin_occ : (in_ant ? origin_held1 : origin_held0);
    wire           arrive_odd    = in_valid && index_odd;

    wire           job_ending    = job_running && (job_phase == 2'd3);
    wire [1:0]     ending_mask   = job_ending ? (job_ant ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0]     line_held     = busy & ~ending_mask;
    wire           arrive_held   = in_valid && line_held[in_ant];

    wire [1:0]     shift_arrival = (in_valid && !arrive_held) ? (in_ant ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0]     shift_pending = pending & ending_mask;

    // ------------------------------------------------------------------------
    // Job selection
    // ------------------------------------------------------------------------

    wire [1:0]     request_now   = request | (arrive_odd ? (in_ant ? 2'b10 : 2'b01) : 2'b00);
    wire           engine_free   = !job_running || job_ending;
    wire           job_start     = engine_free && (request_now != 2'b00);
    wire           start_ant     = !request_now[0];

    always @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            odd_next     <= 2'b00;
            restart_held <= 2'b00;
            origin_held0 <= 3'd0;
            origin_held1 <= 3'd0;
            busy         <= 2'b00;
            request      <= 2'b00;
            pending      <= 2'b00;
            job_tag0     <= {TAG{1'b0}};
            job_tag1     <= {TAG{1'b0}};
            job_running  <= 1'b0;
            job_ant      <= 1'b0;
            job_phase    <= 2'd0;
        end else begin
            if (in_valid) begin
                odd_next[in_ant]     <= !index_odd;
                restart_held[in_ant] <= restart_now && !index_odd;
                if (in_ant) begin
                    origin_held1 <= origin_now;
                end else begin
                    origin_held0 <= origin_now;
                end
            end

            if (arrive_odd) begin
                if (in_ant) begin
                    job_tag1 <= {restart_now, origin_now, in_occ, in_open};
                end else begin
                    job_tag0 <= {restart_now, origin_now, in_occ, in_open};
                end
            end

            busy    <= (busy & ~ending_mask) | (arrive_odd ? (in_ant ? 2'b10 : 2'b01) : 2'b00);
            pending <= (pending & ~ending_mask) | (arrive_held ? (in_ant ? 2'b10 : 2'b01) : 2'b00);

            if (job_start) begin
                request     <= request_now & (start_ant ? 2'b01 : 2'b10);
                job_running <= 1'b1;
                job_ant     <= start_ant;
                job_phase   <= 2'd0;
            end else begin
                request <= request_now;
                if (job_ending) begin
                    job_running <= 1'b0;
                end
                if (job_running) begin
                    job_phase <= job_phase + 2'd1;
                end
            end
        end
    end

    // ========================================================================
    // Job control pipeline
    // ========================================================================

    // Stage 0 selects the taps, stage 1 adds the pairs, stage 2 reduces the
    // coefficient terms to a sum and a carry word, stage 3 accumulates and
    // stage 4 rounds.
    reg [3:0]          stage_valid;
    reg [1:0]          phase_tap;
    reg [1:0]          phase_add;
    reg [1:0]          phase1;
    reg [1:0]          phase2;
    reg                ant_tap;
    reg                ant_add;
    reg                ant1;
    reg                ant2;
    reg [TAG-1:0]      tag_tap;
    reg [TAG-1:0]      tag_add;
    reg [TAG-1:0]      tag1;
    reg [TAG-1:0]      tag2;

    wire [TAG-1:0]     job_tag = job_ant ? job_tag1 : job_tag0;

    always @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            stage_valid <= 4'd0;
            fir_valid   <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[2:0], job_running};
            fir_valid   <= stage_valid[3] && (phase2 == 2'd3);
        end
    end

    always @(posedge smp_clk) begin
        phase_tap <= job_phase;
        phase_add <= phase_tap;
        phase1    <= phase_add;
        phase2    <= phase1;
        ant_tap   <= job_ant;
        ant_add   <= ant_tap;
        ant1      <= ant_add;
        ant2      <= ant1;
        tag_tap   <= job_tag;
        tag_add   <= tag_tap;
        tag1      <= tag_add;
        tag2      <= tag1;
        fir_ant   <= ant2;
        {fir_restart, fir_origin_occ, fir_occ, fir_open} <= tag2;
    end

    // ========================================================================
    // Rails
    // ========================================================================

    // Pair sums per phase (pair A, pair B, pair C) and coefficient:
    //   phase 0:  (10,12) 10701    (0,22) -18      (3,19) 4
    //   phase 1:  (11,-)  18018    (9,13) -961     (5,17) -32
    //   phase 2:  (8,14)  -3513    (6,16) 1375     idle
    //   phase 3:  (4,18)  -477     (7,15) 172      (2,20) 124
    // Taps 1 and 21 have zero coefficients. Each coefficient is applied as
    // signed powers of two, ten terms in every phase:
    //   10701 = 2^13 + 2^11 + 2^9 - 2^6 + 2^4 - 2^2 + 2^0
    //   18018 = 2^14 + 2^10 + 2^9 + 2^6 + 2^5 + 2^1
    //   -3513 = -2^12 + 2^9 + 2^6 + 2^3 - 2^0
    //    1375 = 2^10 + 2^8 + 2^6 + 2^5 - 2^0
    //    -961 = -2^10 + 2^6 - 2^0
    //    -477 = -2^9 + 2^5 + 2^2 - 2^0
    //     172 = 2^7 + 2^5 + 2^3 + 2^2
    //     124 = 2^7 - 2^2
    //     -18 = -2^4 - 2^1
    // A negative term enters as its ones' complement. Each term is also
    // kept to its own width with the sign bit inverted, which stands for
    // the sign extension less 2^(18+shift). The phase constant adds back
    // the count of negative terms and removes the sum of those offsets.

    // Term of width 19 + shift, sign bit inverted, optionally complemented
    function [ACC-1:0] term;
        input [18:0]  value;
        input integer shift;
        input         negative;
        reg   [ACC-1:0] pattern;
        begin
            if (negative) begin
                pattern = {{(ACC-19){1'b0}}, value[18], ~value[17:0]};
                term    = (pattern << shift) | ((35'd1 << shift) - 35'd1);
            end else begin
                pattern = {{(ACC-19){1'b0}}, ~value[18], value[17:0]};
                term    = pattern << shift;
            end
        end
    endfunction

    // Carry word of a row of full adders, weighted one place up
    /* verilator lint_off UNUSEDSIGNAL */
    function [ACC-1:0] majority;
        input [ACC-1:0] first;
        input [ACC-1:0] second;
        input [ACC-1:0] third;
        begin
            majority = {(first[ACC-2:0] & second[ACC-2:0]) | (first[ACC-2:0] & third[ACC-2:0])
                        | (second[ACC-2:0] & third[ACC-2:0]), 1'b0};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg [ACC-1:0] correction;
    always @(*) begin
        case (phase_add)
            2'd0:    correction = 35'h756540004;
            2'd1:    correction = 35'h6D4F40003;
            2'd2:    correction = 35'h7A1580003;
            default: correction = 35'h7F2AC0003;
        endcase
    end

    wire [35:0] in_rails = {in_q, in_i};
    wire [35:0] out_rails;

    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : g_rail
            wire [17:0] sample = in_rails[18*part +: 18];

            reg [LINE-1:0] line0;
            reg [LINE-1:0] line1;
            reg [17:0]     held0;
            reg [17:0]     held1;

            // Delay lines, tap 0 newest
            always @(posedge smp_clk or negedge smp_rst_n) begin
                if (!smp_rst_n) begin
                    line0 <= {LINE{1'b0}};
                    line1 <= {LINE{1'b0}};
                    held0 <= 18'd0;
                    held1 <= 18'd0;
                end else begin
                    if (shift_arrival[0] && shift_pending[0]) begin
                        line0 <= {line0[LINE-37:0], held0, sample};
                    end else if (shift_arrival[0]) begin
                        line0 <= {line0[LINE-19:0], sample};
                    end else if (shift_pending[0]) begin
                        line0 <= {line0[LINE-19:0], held0};
                    end
                    if (shift_arrival[1] && shift_pending[1]) begin
                        line1 <= {line1[LINE-37:0], held1, sample};
                    end else if (shift_arrival[1]) begin
                        line1 <= {line1[LINE-19:0], sample};
                    end else if (shift_pending[1]) begin
                        line1 <= {line1[LINE-19:0], held1};
                    end
                    if (arrive_held && !in_ant) begin
                        held0 <= sample;
                    end
                    if (arrive_held && in_ant) begin
                        held1 <= sample;
                    end
                end
            end

            // Tap selection
            /* verilator lint_off UNUSEDSIGNAL */
            wire [LINE-1:0] line = job_ant ? line1 : line0;
            /* verilator lint_on UNUSEDSIGNAL */

            reg [17:0] first_a;
            reg [17:0] second_a;
            reg [17:0] first_b;
            reg [17:0] second_b;
            reg [17:0] first_c;
            reg [17:0] second_c;

            always @(*) begin
                case (job_phase)
                    2'd0: begin
                        first_a  = line[18*10 +: 18];
                        second_a = line[18*12 +: 18];
                        first_b  = line[18*0 +: 18];
                        second_b = line[18*22 +: 18];
                        first_c  = line[18*3 +: 18];
                        second_c = line[18*19 +: 18];
                    end
                    2'd1: begin
                        first_a  = line[18*11 +: 18];
                        second_a = 18'd0;
                        first_b  = line[18*9 +: 18];
                        second_b = line[18*13 +: 18];
                        first_c  = line[18*5 +: 18];
                        second_c = line[18*17 +: 18];
                    end
                    2'd2: begin
                        first_a  = line[18*8 +: 18];
                        second_a = line[18*14 +: 18];
                        first_b  = line[18*6 +: 18];
                        second_b = line[18*16 +: 18];
                        first_c  = 18'd0;
                        second_c = 18'd0;
                    end
                    default: begin
                        first_a  = line[18*4 +: 18];
                        second_a = line[18*18 +: 18];
                        first_b  = line[18*7 +: 18];
                        second_b = line[18*15 +: 18];
                        first_c  = line[18*2 +: 18];
                        second_c = line[18*20 +: 18];
                    end
                endcase
            end

            reg [17:0] tap_first_a;
            reg [17:0] tap_second_a;
            reg [17:0] tap_first_b;
            reg [17:0] tap_second_b;
            reg [17:0] tap_first_c;
            reg [17:0] tap_second_c;

            always @(posedge smp_clk) begin
                tap_first_a  <= first_a;
                tap_second_a <= second_a;
                tap_first_b  <= first_b;
                tap_second_b <= second_b;
                tap_first_c  <= first_c;
                tap_second_c <= second_c;
            end

            // Pair sums
            reg [18:0] pair_a;
            reg [18:0] pair_b;
            reg [18:0] pair_c;

            always @(posedge smp_clk) begin
                pair_a <= {tap_first_a[17], tap_first_a} + {tap_second_a[17], tap_second_a};
                pair_b <= {tap_first_b[17], tap_first_b} + {tap_second_b[17], tap_second_b};
                pair_c <= {tap_first_c[17], tap_first_c} + {tap_second_c[17], tap_second_c};
            end

            // Coefficient terms
            reg [ACC-1:0] lane0;
            reg [ACC-1:0] lane1;
            reg [ACC-1:0] lane2;
            reg [ACC-1:0] lane3;
            reg [ACC-1:0] lane4;
            reg [ACC-1:0] lane5;
            reg [ACC-1:0] lane6;
            reg [ACC-1:0] lane7;
            reg [ACC-1:0] lane8;
            reg [ACC-1:0] lane9;

            always @(*) begin
                case (phase_add)
                    2'd0: begin
                        lane0 = term(pair_a, 13, 1'b0);
                        lane1 = term(pair_a, 11, 1'b0);
                        lane2 = term(pair_a, 9, 1'b0);
                        lane3 = term(pair_a, 6, 1'b1);
                        lane4 = term(pair_a, 4, 1'b0);
                        lane5 = term(pair_a, 2, 1'b1);
                        lane6 = term(pair_a, 0, 1'b0);
                        lane7 = term(pair_b, 4, 1'b1);
                        lane8 = term(pair_b, 1, 1'b1);
                        lane9 = term(pair_c, 2, 1'b0);
                    end
                    2'd1: begin
                        lane0 = term(pair_a, 14, 1'b0);
                        lane1 = term(pair_a, 10, 1'b0);
                        lane2 = term(pair_a, 9, 1'b0);
                        lane3 = term(pair_a, 6, 1'b0);
                        lane4 = term(pair_a, 5, 1'b0);
                        lane5 = term(pair_a, 1, 1'b0);
                        lane6 = term(pair_b, 10, 1'b1);
                        lane7 = term(pair_b, 6, 1'b0);
                        lane8 = term(pair_b, 0, 1'b1);
                        lane9 = term(pair_c, 5, 1'b1);
                    end
                    2'd2: begin
                        lane0 = term(pair_a, 12, 1'b1);
                        lane1 = term(pair_a, 9, 1'b0);
                        lane2 = term(pair_a, 6, 1'b0);
                        lane3 = term(pair_a, 3, 1'b0);
                        lane4 = term(pair_a, 0, 1'b1);
                        lane5 = term(pair_b, 10, 1'b0);
                        lane6 = term(pair_b, 8, 1'b0);
                        lane7 = term(pair_b, 6, 1'b0);
                        lane8 = term(pair_b, 5, 1'b0);
                        lane9 = term(pair_b, 0, 1'b1);
                    end
                    default: begin
                        lane0 = term(pair_a, 9, 1'b1);
                        lane1 = term(pair_a, 5, 1'b0);
                        lane2 = term(pair_a, 2, 1'b0);
                        lane3 = term(pair_a, 0, 1'b1);
                        lane4 = term(pair_b, 7, 1'b0);
                        lane5 = term(pair_b, 5, 1'b0);
                        lane6 = term(pair_b, 3, 1'b0);
                        lane7 = term(pair_b, 2, 1'b0);
                        lane8 = term(pair_c, 7, 1'b0);
                        lane9 = term(pair_c, 2, 1'b1);
                    end
                endcase
            end

            // The eleven terms are reduced to a sum and a carry word by
            // rows of full adders, so this stage has no carry chain.
            wire [ACC-1:0] row1_sum   = lane0 ^ lane1 ^ lane2;
            wire [ACC-1:0] row1_carry = majority(lane0, lane1, lane2);
            wire [ACC-1:0] row2_sum   = lane3 ^ lane4 ^ lane5;
            wire [ACC-1:0] row2_carry = majority(lane3, lane4, lane5);
            wire [ACC-1:0] row3_sum   = lane6 ^ lane7 ^ lane8;
            wire [ACC-1:0] row3_carry = majority(lane6, lane7, lane8);
            wire [ACC-1:0] row4_sum   = lane9 ^ correction ^ row1_sum;
            wire [ACC-1:0] row4_carry = majority(lane9, correction, row1_sum);
            wire [ACC-1:0] row5_sum   = row1_carry ^ row2_sum ^ row2_carry;
            wire [ACC-1:0] row5_carry = majority(row1_carry, row2_sum, row2_carry);
            wire [ACC-1:0] row6_sum   = row3_sum ^ row3_carry ^ row4_sum;
            wire [ACC-1:0] row6_carry = majority(row3_sum, row3_carry, row4_sum);
            wire [ACC-1:0] row7_sum   = row4_carry ^ row5_sum ^ row5_carry;
            wire [ACC-1:0] row7_carry = majority(row4_carry, row5_sum, row5_carry);
            wire [ACC-1:0] row8_sum   = row6_sum ^ row6_carry ^ row7_sum;
            wire [ACC-1:0] row8_carry = majority(row6_sum, row6_carry, row7_sum);
            wire [ACC-1:0] row9_sum   = row7_carry ^ row8_sum ^ row8_carry;
            wire [ACC-1:0] row9_carry = majority(row7_carry, row8_sum, row8_carry);

            reg [ACC-1:0] partial_sum;
            reg [ACC-1:0] partial_carry;

            always @(posedge smp_clk) begin
                partial_sum   <= row9_sum;
                partial_carry <= row9_carry;
            end

            // Accumulation, exact
            reg signed [ACC-1:0] accumulator;

            wire [ACC-1:0] carried = (phase1 == 2'd0) ? {ACC{1'b0}} : accumulator;

            always @(posedge smp_clk) begin
                if (stage_valid[2]) begin
                    accumulator <= carried + partial_sum + partial_carry;
                end
            end

            // Rounding by 15 bits and saturation to 18
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [ACC-1:0] rounded   = accumulator + 35'sd16384;
            /* verilator lint_on UNUSEDSIGNAL */
            wire signed [19:0]    scaled    = rounded[34:15];
            wire                  too_high  = !scaled[19] && (scaled[18:17] != 2'b00);
            wire                  too_low   = scaled[19] && (scaled[18:17] != 2'b11);

            reg signed [17:0] result;

            always @(posedge smp_clk) begin
                if (too_high) begin
                    result <= 18'sh1FFFF;
                end else if (too_low) begin
                    result <= -18'sh20000;
                end else begin
                    result <= scaled[17:0];
                end
            end

            assign out_rails[18*part +: 18] = result;
        end
    endgenerate

    assign fir_i = out_rails[17:0];
    assign fir_q = out_rails[35:18];

endmodule
