// ----------------------------------------------------------------------------
// async_fifo_tb.v  One-sided FIFO resets at every phase of the partner
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module async_fifo_tb;

    parameter real WR_PERIOD = 12.0;
    parameter real RD_PERIOD = 20.0;
    parameter real STEP      = 0.2;

    localparam WIDTH = 41;

    reg              wr_clk = 1'b0;
    reg              rd_clk = 1'b0;
    reg              wr_rst_n = 1'b0;
    reg              rd_rst_n = 1'b0;
    reg              wr_en = 1'b0;
    reg  [WIDTH-1:0] wr_data = {WIDTH{1'b0}};
    reg              rd_en = 1'b0;

    wire             wr_full;
    wire             wr_closed;
    wire             wr_link_busy;
    wire [WIDTH-1:0] rd_data;
    wire             rd_valid;
    wire             rd_link_busy;

    async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(4)) dut (
        .wr_clk       (wr_clk),
        .wr_rst_n     (wr_rst_n),
        .wr_en        (wr_en),
        .wr_data      (wr_data),
        .wr_full      (wr_full),
        .wr_closed    (wr_closed),
        .wr_link_busy (wr_link_busy),
        .rd_clk       (rd_clk),
        .rd_rst_n     (rd_rst_n),
        .rd_en        (rd_en),
        .rd_data      (rd_data),
        .rd_valid     (rd_valid),
        .rd_link_busy (rd_link_busy)
    );

    // Request paths 1 ns longer than the pointers' paths, and the upper two
    // bits of each pointer 0.6 ns ahead of the lower three, so an edge can
    // take part of a pointer change before the request
    defparam dut.u_wr_request_sync.DELAY = 1.0;
    defparam dut.u_rd_request_sync.DELAY = 1.0;
    defparam dut.gen_pointer_sync[0].u_wr_gray_sync.DELAY = 0.6;
    defparam dut.gen_pointer_sync[1].u_wr_gray_sync.DELAY = 0.6;
    defparam dut.gen_pointer_sync[2].u_wr_gray_sync.DELAY = 0.6;
    defparam dut.gen_pointer_sync[0].u_rd_gray_sync.DELAY = 0.6;
    defparam dut.gen_pointer_sync[1].u_rd_gray_sync.DELAY = 0.6;
    defparam dut.gen_pointer_sync[2].u_rd_gray_sync.DELAY = 0.6;

    always #(WR_PERIOD / 2.0) wr_clk = ~wr_clk;
    always #(RD_PERIOD / 2.0) rd_clk = ~rd_clk;

    // ------------------------------------------------------------------------
    // Producer and consumer
    // ------------------------------------------------------------------------

    // Every word is the next number, so a word read twice shows as a
    // number that does not rise.
    integer to_write;
    integer written;
    integer read_count;
    integer last_read;
    integer errors;
    integer full_seen;

    // Each block samples the design's flags as they stood before the edge
    always @(posedge wr_clk) begin
        if (wr_en && !wr_full && !wr_closed) begin
            written  = written + 1;
            to_write = to_write - 1;
        end
        if (wr_rst_n && wr_full !== 1'b0) begin
            full_seen = full_seen + 1;
        end
        wr_en   <= (to_write > 0);
        wr_data <= written + 1;
    end

    always @(posedge rd_clk) begin
        if (rd_rst_n && rd_valid !== 1'b0 && rd_valid !== 1'b1) begin
            $display("async_fifo_tb: rd_valid unknown at %0t", $time);
            errors = errors + 1;
        end
        if (rd_rst_n && rd_en && rd_valid === 1'b1) begin
            if (rd_data <= last_read || rd_data > written) begin
                if (errors < 10) begin
                    $display("async_fifo_tb: read %0d after %0d with %0d written", rd_data, last_read, written);
                end
                errors = errors + 1;
            end
            last_read  = rd_data;
            read_count = read_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Episodes
    // ------------------------------------------------------------------------

    task reset_both;
        begin
            wr_rst_n = 1'b0;
            rd_rst_n = 1'b0;
            rd_en    = 1'b0;
            to_write = 0;
            #(3 * WR_PERIOD + 3 * RD_PERIOD);
            @(negedge wr_clk) wr_rst_n = 1'b1;
            @(negedge rd_clk) rd_rst_n = 1'b1;
            rd_en = 1'b1;
            wait (!wr_closed);
        end
    endtask

    // Fill and drain 20 words, so both Gray pointers stand at 11110, then
    // reset one side at the given delay after an edge of the other side's
    // clock. Twelve words written after the reopening must all be read.
    // A reset of the minimum length, which lets the other side acknowledge
    // before the release
    localparam real MIN_RESET = 80.0;

    real released;
    real wr_open;
    real rd_open;
    real slowest;

    // Each side reopens within the handshake's bound after the release: six
    // edges of the reset side's clock and three of the other (four and three
    // for the running side), one more of each for a late synchronizer, and
    // the two request and acknowledge path delays of this harness
    task check_reopen;
        input real            taken;
        input real            bound;
        input [8*10-1:0]      side;
        input real            phase;
        begin
            if (taken > slowest) begin
                slowest = taken;
            end
            if (taken > bound) begin
                if (errors < 10) begin
                    $display("async_fifo_tb: %0s reopened %0.2f ns after the release, bound %0.2f ns (reset at %0.2f ns)",
                             side, taken, bound, phase);
                end
                errors = errors + 1;
            end
        end
    endtask

    task episode;
        input        write_side;
        input real   phase;
        integer      before;
        begin
            reset_both;
            written    = 0;
            last_read  = 0;
            read_count = 0;
            to_write   = 20;
            wait (read_count == 20);
            #(2 * WR_PERIOD + 2 * RD_PERIOD);
            full_seen = 0;

            if (write_side) begin
                @(posedge rd_clk);
                #(phase) wr_rst_n = 1'b0;
                #(MIN_RESET);
                @(negedge wr_clk) wr_rst_n = 1'b1;
            end else begin
                @(posedge wr_clk);
                #(phase) rd_rst_n = 1'b0;
                #(MIN_RESET);
                @(negedge rd_clk) rd_rst_n = 1'b1;
            end

            // reopening of each side, from the release
            released = $realtime;
            fork
                begin
                    wait (!wr_closed);
                    wr_open = $realtime - released;
                end
                begin
                    wait (!dut.rd_closed);
                    rd_open = $realtime - released;
                end
            join
            if (write_side) begin
                check_reopen(wr_open, 7.0 * WR_PERIOD + 4.0 * RD_PERIOD + 2.0, "write side", phase);
                check_reopen(rd_open, 5.0 * WR_PERIOD + 4.0 * RD_PERIOD + 2.0, "read side", phase);
            end else begin
                check_reopen(rd_open, 7.0 * RD_PERIOD + 4.0 * WR_PERIOD + 2.0, "read side", phase);
                check_reopen(wr_open, 5.0 * RD_PERIOD + 4.0 * WR_PERIOD + 2.0, "write side", phase);
            end

            #(4 * WR_PERIOD + 4 * RD_PERIOD);
            before   = read_count;
            to_write = 12;
            #(40 * WR_PERIOD + 40 * RD_PERIOD);

            if (full_seen != 0) begin
                if (errors < 10) begin
                    $display("async_fifo_tb: %0s reset at %0.2f ns raised the full flag",
                             write_side ? "write side" : "read side", phase);
                end
                errors = errors + 1;
            end
            if (read_count - before != 12) begin
                if (errors < 10) begin
                    $display("async_fifo_tb: %0s reset at %0.2f ns, %0d of 12 later words read",
                             write_side ? "write side" : "read side", phase, read_count - before);
                end
                errors = errors + 1;
            end
        end
    endtask

    // Twelve words wait and the read side starts taking one per edge. A
    // write-side reset at the given delay after a read edge lets it take
    // words only until the request is seen. The harness's 1 ns request path
    // spans at most one read edge, so three words at most.
    integer most_taken;

    task late_reads;
        input real phase;
        integer    before;
        integer    taken;
        begin
            reset_both;
            rd_en      = 1'b0;
            written    = 0;
            last_read  = 0;
            read_count = 0;
            to_write   = 12;
            wait (written == 12);
            #(2 * WR_PERIOD + 4 * RD_PERIOD);

            @(posedge rd_clk);
            #(0.1) rd_en = 1'b1;
            @(posedge rd_clk);
            #(phase) wr_rst_n = 1'b0;
            before = read_count;
            #(MIN_RESET);
            @(negedge wr_clk) wr_rst_n = 1'b1;
            taken = read_count - before;
            wait (!wr_closed);
            #(4 * WR_PERIOD + 4 * RD_PERIOD);

            if (taken > most_taken) begin
                most_taken = taken;
            end
            if (taken > 3 || read_count != before + taken) begin
                if (errors < 10) begin
                    $display("async_fifo_tb: write side reset at %0.2f ns, %0d words taken after it",
                             phase, read_count - before);
                end
                errors = errors + 1;
            end
        end
    endtask

    real phase;
    integer runs;

    initial begin
        #(2000000.0 * (WR_PERIOD + RD_PERIOD));
        $display("async_fifo_tb: FAIL, time-out");
        $finish;
    end

    initial begin
        errors    = 0;
        slowest   = 0.0;
        runs      = 0;
        written   = 0;
        last_read = 0;
        full_seen = 0;
        for (phase = 0.0; phase < RD_PERIOD; phase = phase + STEP) begin
            episode(1'b1, phase);
            runs = runs + 1;
        end
        for (phase = 0.0; phase < WR_PERIOD; phase = phase + STEP) begin
            episode(1'b0, phase);
            runs = runs + 1;
        end
        most_taken = 0;
        for (phase = STEP / 2.0; phase < RD_PERIOD; phase = phase + STEP) begin
            late_reads(phase);
            runs = runs + 1;
        end
        if (errors == 0) begin
            $display("async_fifo_tb: pass, %0d one-sided resets at write period %0.3f ns and read period %0.3f ns, slowest reopening %0.2f ns, at most %0d words taken after a write-side reset",
                     runs, WR_PERIOD, RD_PERIOD, slowest, most_taken);
        end else begin
            $display("async_fifo_tb: FAIL, %0d errors in %0d one-sided resets at write period %0.3f ns and read period %0.3f ns",
                     errors, runs, WR_PERIOD, RD_PERIOD);
        end
        $finish;
    end

endmodule
