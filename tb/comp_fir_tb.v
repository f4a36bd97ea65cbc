// ----------------------------------------------------------------------------
// comp_fir_tb.v  Shared FIR engine under a fully booked schedule
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module comp_fir_tb;

    localparam CYCLES  = 600;
    localparam HISTORY = 512;

    reg                smp_clk = 1'b0;
    reg                smp_rst_n = 1'b0;
    reg                in_valid = 1'b0;
    reg                in_ant = 1'b0;
    reg signed [17:0]  in_i = 18'sd0;
    reg signed [17:0]  in_q = 18'sd0;

    wire               fir_valid;
    wire               fir_ant;
    wire               fir_restart;
    wire [2:0]         fir_origin_occ;
    wire [2:0]         fir_occ;
    wire               fir_open;
    wire signed [17:0] fir_i;
    wire signed [17:0] fir_q;

    comp_fir dut (
        .smp_clk        (smp_clk),
        .smp_rst_n      (smp_rst_n),
        .in_valid       (in_valid),
        .in_ant         (in_ant),
        .in_restart     (1'b0),
        .in_origin_occ  (3'd0),
        .in_occ         (3'd0),
        .in_open        (1'b0),
        .in_i           (in_i),
        .in_q           (in_q),
        .fir_valid      (fir_valid),
        .fir_ant        (fir_ant),
        .fir_restart    (fir_restart),
        .fir_origin_occ (fir_origin_occ),
        .fir_occ        (fir_occ),
        .fir_open       (fir_open),
        .fir_i          (fir_i),
        .fir_q          (fir_q)
    );

    always #5 smp_clk = ~smp_clk;

    // ------------------------------------------------------------------------
    // Reference filter
    // ------------------------------------------------------------------------

    integer taps [0:22];

    initial begin
        taps[0]  = -18;   taps[1]  = 0;     taps[2]  = 124;   taps[3]  = 4;
        taps[4]  = -477;  taps[5]  = -32;   taps[6]  = 1375;  taps[7]  = 172;
        taps[8]  = -3513; taps[9]  = -961;  taps[10] = 10701; taps[11] = 18018;
        taps[12] = 10701; taps[13] = -961;  taps[14] = -3513; taps[15] = 172;
        taps[16] = 1375;  taps[17] = -32;   taps[18] = -477;  taps[19] = 4;
        taps[20] = 124;   taps[21] = 0;     taps[22] = -18;
    end

    // samples of each antenna, by index since reset
    integer history_i [0:2*HISTORY-1];
    integer history_q [0:2*HISTORY-1];
    integer count     [0:1];

    // expected outputs of each antenna, in order
    integer expect_i  [0:2*HISTORY-1];
    integer expect_q  [0:2*HISTORY-1];
    integer expected  [0:1];
    integer checked   [0:1];

    integer errors;
    integer double_shifts;

    function integer filtered;
        input integer ant;
        input integer newest;
        input integer part;
        integer k;
        reg signed [63:0] sum;
        reg signed [63:0] value;
        begin
            sum = 0;
            for (k = 0; k < 23; k = k + 1) begin
                if (newest - k >= 0) begin
                    value = part ? history_q[ant*HISTORY + newest - k] : history_i[ant*HISTORY + newest - k];
                    sum = sum + taps[k] * value;
                end
            end
            sum = (sum + 16384) >>> 15;
            if (sum > 131071) begin
                sum = 131071;
            end
            if (sum < -131072) begin
                sum = -131072;
            end
            filtered = sum;
        end
    endfunction

    task drive;
        input integer ant;
        integer index;
        begin
            index = count[ant];
            in_valid = 1'b1;
            in_ant   = ant;
            in_i     = $random % 100000;
            in_q     = $random % 100000;
            history_i[ant*HISTORY + index] = in_i;
            history_q[ant*HISTORY + index] = in_q;
            if (index % 2 == 1) begin
                expect_i[ant*HISTORY + expected[ant]] = filtered(ant, index, 0);
                expect_q[ant*HISTORY + expected[ant]] = filtered(ant, index, 1);
                expected[ant] = expected[ant] + 1;
            end
            count[ant] = index + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------------

    always @(posedge smp_clk) begin
        if (smp_rst_n && fir_valid) begin
            if (checked[fir_ant] >= expected[fir_ant]) begin
                $display("comp_fir_tb: antenna %0d output %0d not expected", fir_ant, checked[fir_ant]);
                errors = errors + 1;
            end else if (fir_i !== expect_i[fir_ant*HISTORY + checked[fir_ant]]
                         || fir_q !== expect_q[fir_ant*HISTORY + checked[fir_ant]]) begin
                if (errors < 10) begin
                    $display("comp_fir_tb: antenna %0d output %0d is (%0d, %0d), expected (%0d, %0d)",
                             fir_ant, checked[fir_ant], fir_i, fir_q,
                             expect_i[fir_ant*HISTORY + checked[fir_ant]],
                             expect_q[fir_ant*HISTORY + checked[fir_ant]]);
                end
                errors = errors + 1;
            end
            checked[fir_ant] = checked[fir_ant] + 1;
        end
        if (smp_rst_n && dut.shift_arrival[1] && dut.shift_pending[1]) begin
            double_shifts = double_shifts + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Schedules
    // ------------------------------------------------------------------------

    // CIC ratio 2 on full-rate alternating samples gives each antenna one
    // output every 4 cycles, antenna 0 on cycles 3 mod 4 and antenna 1 on
    // cycles 0 mod 4. One extra antenna 1 output on cycle 6 moves its odd
    // outputs onto the edges at which its job ends after waiting four cycles
    // for antenna 0's job.
    task run_schedule;
        input integer extra_cycle;
        input integer want_double;
        integer cycle;
        integer ant;
        begin
            count[0] = 0;    count[1] = 0;
            expected[0] = 0; expected[1] = 0;
            checked[0] = 0;  checked[1] = 0;
            double_shifts = 0;

            smp_rst_n = 1'b0;
            in_valid  = 1'b0;
            repeat (3) @(posedge smp_clk);
            #1 smp_rst_n = 1'b1;

            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
                @(posedge smp_clk);
                #1;
                in_valid = 1'b0;
                ant = -1;
                if (cycle % 4 == 3) begin
                    ant = 0;
                end else if (cycle % 4 == 0 || cycle == extra_cycle) begin
                    ant = 1;
                end
                if (ant >= 0 && count[ant] < HISTORY) begin
                    drive(ant);
                end
            end
            @(posedge smp_clk);
            #1 in_valid = 1'b0;
            repeat (20) @(posedge smp_clk);

            if (checked[0] != expected[0] || checked[1] != expected[1]) begin
                $display("comp_fir_tb: schedule %0d gave %0d and %0d outputs, expected %0d and %0d",
                         extra_cycle, checked[0], checked[1], expected[0], expected[1]);
                errors = errors + 1;
            end
            if (want_double && double_shifts == 0) begin
                $display("comp_fir_tb: schedule %0d never ended a job on an arrival with a held sample",
                         extra_cycle);
                errors = errors + 1;
            end
            $display("comp_fir_tb: schedule %0d, %0d and %0d outputs checked, %0d jobs ended on a held sample and an arrival",
                     extra_cycle, checked[0], checked[1], double_shifts);
        end
    endtask

    initial begin
        errors = 0;
        run_schedule(6, 1);
        run_schedule(-1, 0);
        if (errors == 0) begin
            $display("comp_fir_tb: pass");
        end else begin
            $display("comp_fir_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
