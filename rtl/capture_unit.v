// ----------------------------------------------------------------------------
// capture_unit.v  Capture banks and repetition sum
// ----------------------------------------------------------------------------

module capture_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_short,
    input  wire [3:0]  cfg_reps_m1,
    input  wire        job_short,

    input  wire        rd_valid,
    input  wire [40:0] rd_data,
    output wire        rd_en,

    input  wire        load_req,
    input  wire        load_ant,
    input  wire [1:0]  load_region,
    input  wire [9:0]  load_entry0,
    input  wire [9:0]  load_entry1,
    output reg         load_issue,
    output reg         load_data_valid,
    output reg  [31:0] load_data0,
    output reg  [31:0] load_data1,
    input  wire        load_done,

    output wire        queue_valid,
    output wire        queue_short,
    output wire [1:0]  queue_region,
    output wire [2:0]  queue_occ,
    input  wire        queue_pop,

    output reg         cap_overrun_toggle,
    output reg         capture_busy,

    output wire        cap_a0_0_p0_csb,
    output wire        cap_a0_0_p0_web,
    output wire [3:0]  cap_a0_0_p0_wmask,
    output wire [8:0]  cap_a0_0_p0_addr,
    output wire [31:0] cap_a0_0_p0_din,
    input  wire [31:0] cap_a0_0_p0_dout,
    output wire        cap_a0_0_p1_csb,
    output wire [8:0]  cap_a0_0_p1_addr,
    input  wire [31:0] cap_a0_0_p1_dout,

    output wire        cap_a0_1_p0_csb,
    output wire        cap_a0_1_p0_web,
    output wire [3:0]  cap_a0_1_p0_wmask,
    output wire [8:0]  cap_a0_1_p0_addr,
    output wire [31:0] cap_a0_1_p0_din,
    input  wire [31:0] cap_a0_1_p0_dout,
    output wire        cap_a0_1_p1_csb,
    output wire [8:0]  cap_a0_1_p1_addr,
    input  wire [31:0] cap_a0_1_p1_dout,

    output wire        cap_a1_0_p0_csb,
    output wire        cap_a1_0_p0_web,
    output wire [3:0]  cap_a1_0_p0_wmask,
    output wire [8:0]  cap_a1_0_p0_addr,
    output wire [31:0] cap_a1_0_p0_din,
    input  wire [31:0] cap_a1_0_p0_dout,
    output wire        cap_a1_0_p1_csb,
    output wire [8:0]  cap_a1_0_p1_addr,
    input  wire [31:0] cap_a1_0_p1_dout,

    output wire        cap_a1_1_p0_csb,
    output wire        cap_a1_1_p0_web,
    output wire [3:0]  cap_a1_1_p0_wmask,
    output wire [8:0]  cap_a1_1_p0_addr,
    output wire [31:0] cap_a1_1_p0_din,
    input  wire [31:0] cap_a1_1_p0_dout,
    output wire        cap_a1_1_p1_csb,
    output wire [8:0]  cap_a1_1_p1_addr,
    input  wire [31:0] cap_a1_1_p1_dout
);

    // ========================================================================
    // FIFO word stage
    // ========================================================================

    reg         running;
    reg         word_valid;
    reg  [40:0] word;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            running <= 1'b1;
            word_valid <= rd_valid & running;
        end
    end

    always @(posedge clk) begin
        if (rd_valid & running)
            word <= rd_data;
    end

    assign rd_en = running;

    wire        word_first = word[40];
    wire        word_ant   = word[39];
    wire [3:0]  word_rep   = word[38:35];
    wire [2:0]  word_occ   = word[34:32];
    wire [31:0] word_data  = word[31:0];

    // ========================================================================
    // Occasion state
    // ========================================================================

    reg        open;
    reg  [2:0] open_occ;
    reg  [1:0] region;
    reg  [1:0] started;
    reg  [1:0] finished;
    reg  [9:0] count0;
    reg  [9:0] count1;
    reg  [3:0] rep0;
    reg  [3:0] rep1;
    reg        count_last0;
    reg        count_last1;
    reg  [3:0] region_busy0;
    reg  [3:0] region_busy1;
    reg        done_short;
    reg  [1:0] done_region;
    reg  [2:0] done_occ;

    // The format is taken when an occasion opens and held until it
    // completes, and the queue passes it to the load. A configuration write
    // while the core is busy then changes no occasion that is already open.
    reg        occ_short;
    reg  [3:0] occ_reps_m1;

    // sequence sizes
    wire [9:0] n_minus2 = occ_short ? 10'd137 : 10'd837;

    // regions taken by an occasion
    wire [3:0] region_onehot = 4'b0001 << region;
    wire [3:0] open_mask     = cfg_short ? region_onehot : 4'b1111;
    wire [3:0] region_mask   = occ_short ? region_onehot : 4'b1111;
    wire [3:0] release_mask  = job_short ? (4'b0001 << load_region) : 4'b1111;

    // word decode
    wire [9:0] count_sel      = word_ant ? count1 : count0;
    wire [3:0] rep_sel        = word_ant ? rep1 : rep0;
    wire       count_last_sel = word_ant ? count_last1 : count_last0;
    wire       started_sel    = word_ant ? started[1] : started[0];
    wire       finished_sel   = word_ant ? finished[1] : finished[0];
    wire       finished_other = word_ant ? finished[0] : finished[1];
    wire       region_conflict = |((region_busy0 | region_busy1) & open_mask);

    wire first0      = word_valid & word_first & ~word_ant;
    wire first1      = word_valid & word_first & word_ant;
    wire open_new    = first0 & ~region_conflict;
    wire drop_new    = first0 & region_conflict;
    wire start_ant1  = first1 & open & ~started[1] & (word_occ == open_occ);
    wire stray_first = first1 & ~start_ant1;
    wire take        = word_valid & ~word_first & open & started_sel & ~finished_sel
                     & (word_occ == open_occ) & (word_rep == rep_sel);
    wire rep_end     = take & count_last_sel;
    wire ant_done    = rep_end & (rep_sel == occ_reps_m1);
    wire complete    = ant_done & finished_other;

    wire       write_word = open_new | start_ant1 | take;
    wire       add_word   = take & (rep_sel != 4'd0);
    wire [9:0] write_count = take ? count_sel : 10'd0;
    wire       entry_short = open_new ? cfg_short : occ_short;
    wire [9:0] write_entry = entry_short ? {region, write_count[7:0]} : write_count;
    wire [1:0] write_bank  = {word_ant, write_entry[9]};

    // Superset of the read issued below, built from few inputs so that the
    // load arbitration path stays short.
    wire       read_maybe      = word_valid & ~word_first & (word_rep != 4'd0);
    wire       read_maybe_half = occ_short ? region[1] : count_sel[9];

    // The capture banks keep copies of this state, so its next value is
    // formed once here and loaded by every copy.
    reg        open_next;
    reg  [2:0] open_occ_next;
    reg  [1:0] region_next;
    reg  [1:0] started_next;
    reg  [1:0] finished_next;
    reg  [9:0] count0_next;
    reg  [9:0] count1_next;
    reg  [3:0] rep0_next;
    reg  [3:0] rep1_next;
    reg        occ_short_next;

    always @(*) begin
        open_next = open;
        open_occ_next = open_occ;
        region_next = region;
        started_next = started;
        finished_next = finished;
        count0_next = count0;
        count1_next = count1;
        rep0_next = rep0;
        rep1_next = rep1;
        occ_short_next = occ_short;

        // new occasion or discard
        if (open_new) begin
            open_next = 1'b1;
            occ_short_next = cfg_short;
            open_occ_next = word_occ;
            started_next = 2'b01;
            finished_next = 2'b00;
            count0_next = 10'd1;
            rep0_next = 4'd0;
        end else if (drop_new | stray_first) begin
            open_next = 1'b0;
            started_next = 2'b00;
            finished_next = 2'b00;
        end

        // antenna 1 joins
        if (start_ant1) begin
            started_next[1] = 1'b1;
            count1_next = 10'd1;
            rep1_next = 4'd0;
        end

        // sample count per antenna
        if (take & ~word_ant) begin
            count0_next = rep_end ? 10'd0 : count0 + 10'd1;
            if (rep_end)
                rep0_next = rep0 + 4'd1;
        end

        if (take & word_ant) begin
            count1_next = rep_end ? 10'd0 : count1 + 10'd1;
            if (rep_end)
                rep1_next = rep1 + 4'd1;
        end

        if (ant_done & ~word_ant)
            finished_next[0] = 1'b1;

        if (ant_done & word_ant)
            finished_next[1] = 1'b1;

        // occasion complete
        if (complete) begin
            open_next = 1'b0;
            if (occ_short)
                region_next = region + 2'd1;
        end
    end

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            open_occ <= 3'd0;
            region <= 2'd0;
            started <= 2'b00;
            finished <= 2'b00;
            count0 <= 10'd0;
            count1 <= 10'd0;
            rep0 <= 4'd0;
            rep1 <= 4'd0;
            occ_short <= 1'b0;
            occ_reps_m1 <= 4'd0;
            count_last0 <= 1'b0;
            count_last1 <= 1'b0;
            region_busy0 <= 4'b0000;
            region_busy1 <= 4'b0000;
            done_short <= 1'b0;
            done_region <= 2'd0;
            done_occ <= 3'd0;
            cap_overrun_toggle <= 1'b0;
        end else begin
            open <= open_next;
            open_occ <= open_occ_next;
            region <= region_next;
            started <= started_next;
            finished <= finished_next;
            count0 <= count0_next;
            count1 <= count1_next;
            rep0 <= rep0_next;
            rep1 <= rep1_next;
            occ_short <= occ_short_next;

            if (open_new)
                occ_reps_m1 <= cfg_reps_m1;

            if (drop_new)
                cap_overrun_toggle <= ~cap_overrun_toggle;

            // last sample of a repetition
            if (open_new)
                count_last0 <= 1'b0;

            if (start_ant1)
                count_last1 <= 1'b0;

            if (take & ~word_ant)
                count_last0 <= ~rep_end & (count0 == n_minus2);

            if (take & word_ant)
                count_last1 <= ~rep_end & (count1 == n_minus2);

            // occasion complete
            if (complete) begin
                done_short <= occ_short;
                done_region <= occ_short ? region : 2'd0;
                done_occ <= open_occ;
            end

            // The region being captured is always the one at the pointer and
            // is covered by open, so only completed regions are marked here.
            region_busy0 <= (region_busy0 | (complete ? region_mask : 4'b0000))
                          & ~((load_done & ~load_ant) ? release_mask : 4'b0000);
            region_busy1 <= (region_busy1 | (complete ? region_mask : 4'b0000))
                          & ~((load_done & load_ant) ? release_mask : 4'b0000);
        end
    end

    // ========================================================================
    // Write pipeline
    // ========================================================================

    // Every write leaves at stage 6, so the port 0 writes of two words never
    // meet, whether the word is a first repetition or a sum.
    reg        stage2_valid, stage3_valid, stage4_valid, stage5_valid;
    reg        stage2_add, stage3_add, stage4_add, stage5_add;
    reg        stage2_push, stage3_push, stage4_push, stage5_push, stage6_push;
    reg  [1:0] stage2_bank, stage3_bank, stage4_bank, stage5_bank;
    reg  [8:0] stage2_addr, stage3_addr, stage4_addr, stage5_addr;
    reg [31:0] stage2_data, stage3_data, stage4_data, stage5_data;
    reg [31:0] old_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            stage2_push <= 1'b0;
            stage3_push <= 1'b0;
            stage4_push <= 1'b0;
            stage5_push <= 1'b0;
            stage6_push <= 1'b0;
        end else begin
            stage2_valid <= write_word;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
            stage2_push <= complete;
            stage3_push <= stage2_push;
            stage4_push <= stage3_push;
            stage5_push <= stage4_push;
            stage6_push <= stage5_push;
        end
    end

    always @(posedge clk) begin
        stage2_add <= add_word;
        stage2_bank <= write_bank;
        stage2_addr <= write_entry[8:0];
        stage2_data <= word_data;

        stage3_add <= stage2_add;
        stage3_bank <= stage2_bank;
        stage3_addr <= stage2_addr;
        stage3_data <= stage2_data;

        stage4_add <= stage3_add;
        stage4_bank <= stage3_bank;
        stage4_addr <= stage3_addr;
        stage4_data <= stage3_data;

        stage5_add <= stage4_add;
        stage5_bank <= stage4_bank;
        stage5_addr <= stage4_addr;
        stage5_data <= stage4_data;
    end

    // saturating sum
    wire [16:0] sum_i = {old_data[31], old_data[31:16]} + {stage5_data[31], stage5_data[31:16]};
    wire [16:0] sum_q = {old_data[15], old_data[15:0]} + {stage5_data[15], stage5_data[15:0]};
    wire [15:0] sat_i = (sum_i[16] == sum_i[15]) ? sum_i[15:0] : {sum_i[16], {15{~sum_i[16]}}};
    wire [15:0] sat_q = (sum_q[16] == sum_q[15]) ? sum_q[15:0] : {sum_q[16], {15{~sum_q[16]}}};
    wire [31:0] write_data = stage5_add ? {sat_i, sat_q} : stage5_data;

    // The bank pins are spread along the capture column, so the sum is
    // registered once here before it fans out to the four banks.
    reg        stage6_valid;
    reg  [1:0] stage6_bank;
    reg [31:0] stage6_data;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage6_valid <= 1'b0;
        else
            stage6_valid <= stage5_valid;
    end

    (* keep *)
    always @(posedge clk) begin
        stage6_bank <= stage5_bank;
        stage6_data <= write_data;
    end

    // ========================================================================
    // Occasion queue
    // ========================================================================

    reg  [5:0] queue_entry [0:3];
    reg  [1:0] queue_head;
    reg  [1:0] queue_tail;
    reg  [2:0] queue_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (stage6_push)
                queue_tail <= queue_tail + 2'd1;
            if (queue_pop & queue_valid)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, stage6_push} - {2'd0, queue_pop & queue_valid};
        end
    end

    always @(posedge clk) begin
        if (stage6_push)
            queue_entry[queue_tail] <= {done_short, done_region, done_occ};
    end

    assign queue_valid  = queue_count != 3'd0;
    assign queue_short  = queue_entry[queue_head][5];
    assign queue_region = queue_entry[queue_head][4:3];
    assign queue_occ    = queue_entry[queue_head][2:0];

    // ========================================================================
    // Load requests
    // ========================================================================

    // Requests arrive from a register in permute_unit and wait here. The
    // sender holds one credit per slot and gets it back with load_issue.
    reg  [9:0] request_entry0 [0:3];
    reg  [9:0] request_entry1 [0:3];
    reg  [1:0] request_head;
    reg  [1:0] request_tail;
    reg  [2:0] request_count;

    wire [1:0] load_bank0 = {load_ant, request_entry0[request_head][9]};
    wire [1:0] load_bank1 = {load_ant, request_entry1[request_head][9]};

    // capture accesses first
    wire port1_taken = read_maybe & ({word_ant, read_maybe_half} == load_bank0);
    wire port0_taken = stage6_valid & (stage6_bank == load_bank1);
    wire issue = (request_count != 3'd0) & ~port1_taken & ~port0_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_head <= 2'd0;
            request_tail <= 2'd0;
            request_count <= 3'd0;
            load_issue <= 1'b0;
        end else begin
            if (load_req)
                request_tail <= request_tail + 2'd1;
            if (issue)
                request_head <= request_head + 2'd1;
            request_count <= request_count + {2'd0, load_req} - {2'd0, issue};
            load_issue <= issue;
        end
    end

    always @(posedge clk) begin
        if (load_req) begin
            request_entry0[request_tail] <= load_entry0;
            request_entry1[request_tail] <= load_entry1;
        end
    end

    // ========================================================================
    // Bank ports
    // ========================================================================

    wire   [3:0] p0_csb;
    wire   [3:0] p0_web;
    wire   [3:0] p1_csb;
    wire  [35:0] p0_addr;
    wire [127:0] p0_din;
    wire  [35:0] p1_addr;
    wire [127:0] p0_dout;
    wire [127:0] p1_dout;
    wire [127:0] p0_dout_pin;
    wire [127:0] p1_dout_pin;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            // Each bank forms its pin registers from its own copies of the
            // shared registers, so that no register drives a net along the
            // whole column. A copy loads the same value on the same edge as
            // its source. A register of a wire would lag a cycle instead.
            // The FIFO word stays shared. Keep on the copies and on their
            // sources stops synthesis from merging them.
            reg        word_valid_copy;
            reg        open_copy;
            reg  [2:0] open_occ_copy;
            reg  [1:0] region_copy;
            reg  [1:0] started_copy;
            reg  [1:0] finished_copy;
            reg  [9:0] count0_copy;
            reg  [9:0] count1_copy;
            reg  [3:0] rep0_copy;
            reg  [3:0] rep1_copy;
            reg        occ_short_copy;
            reg        stage6_valid_copy;
            reg  [1:0] stage6_bank_copy;
            reg  [8:0] stage6_addr_copy;
            // Yosys crashes on a memory written in a kept block, so these
            // are held as registers.
            (* mem2reg *) reg [9:0] request_entry0_copy [0:3];
            (* mem2reg *) reg [9:0] request_entry1_copy [0:3];
            reg  [1:0] request_head_copy;
            reg  [2:0] request_count_copy;

            // capture write and summation read
            wire [9:0] count_sel_local    = word_ant ? count1_copy : count0_copy;
            wire [3:0] rep_sel_local      = word_ant ? rep1_copy : rep0_copy;
            wire       started_sel_local  = word_ant ? started_copy[1] : started_copy[0];
            wire       finished_sel_local = word_ant ? finished_copy[1] : finished_copy[0];

            wire       take_local = word_valid_copy & ~word_first & open_copy & started_sel_local
                                  & ~finished_sel_local & (word_occ == open_occ_copy)
                                  & (word_rep == rep_sel_local);
            wire       add_word_local    = take_local & (rep_sel_local != 4'd0);
            wire [9:0] write_count_local = take_local ? count_sel_local : 10'd0;
            wire [9:0] write_entry_local = occ_short_copy ? {region_copy, write_count_local[7:0]} : write_count_local;
            wire [1:0] write_bank_local  = {word_ant, write_entry_local[9]};

            // load reads
            wire       read_maybe_local      = word_valid_copy & ~word_first & (word_rep != 4'd0);
            wire       read_maybe_half_local = occ_short_copy ? region_copy[1] : count_sel_local[9];

            wire [9:0] head_entry0_local = request_entry0_copy[request_head_copy];
            wire [9:0] head_entry1_local = request_entry1_copy[request_head_copy];
            wire [1:0] load_bank0_local  = {load_ant, head_entry0_local[9]};
            wire [1:0] load_bank1_local  = {load_ant, head_entry1_local[9]};

            wire port1_taken_local = read_maybe_local & ({word_ant, read_maybe_half_local} == load_bank0_local);
            wire port0_taken_local = stage6_valid_copy & (stage6_bank_copy == load_bank1_local);
            wire issue_local       = (request_count_copy != 3'd0) & ~port1_taken_local & ~port0_taken_local;

            // bank selects
            wire capture_read  = add_word_local & (write_bank_local == bank);
            wire capture_write = stage6_valid_copy & (stage6_bank_copy == bank);
            wire load_read0    = issue_local & (load_bank0_local == bank);
            wire load_read1    = issue_local & (load_bank1_local == bank);

            // copies
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    word_valid_copy <= 1'b0;
                    open_copy <= 1'b0;
                    open_occ_copy <= 3'd0;
                    region_copy <= 2'd0;
                    started_copy <= 2'b00;
                    finished_copy <= 2'b00;
                    count0_copy <= 10'd0;
                    count1_copy <= 10'd0;
                    rep0_copy <= 4'd0;
                    rep1_copy <= 4'd0;
                    occ_short_copy <= 1'b0;
                    stage6_valid_copy <= 1'b0;
                    request_head_copy <= 2'd0;
                    request_count_copy <= 3'd0;
                end else begin
                    word_valid_copy <= rd_valid & running;
                    open_copy <= open_next;
                    open_occ_copy <= open_occ_next;
                    region_copy <= region_next;
                    started_copy <= started_next;
                    finished_copy <= finished_next;
                    count0_copy <= count0_next;
                    count1_copy <= count1_next;
                    rep0_copy <= rep0_next;
                    rep1_copy <= rep1_next;
                    occ_short_copy <= occ_short_next;
                    stage6_valid_copy <= stage5_valid;
                    if (issue_local)
                        request_head_copy <= request_head_copy + 2'd1;
                    request_count_copy <= request_count_copy + {2'd0, load_req} - {2'd0, issue_local};
                end
            end

            (* keep *)
            always @(posedge clk) begin
                stage6_bank_copy <= stage5_bank;
                stage6_addr_copy <= stage5_addr;
                if (load_req) begin
                    request_entry0_copy[request_tail] <= load_entry0;
                    request_entry1_copy[request_tail] <= load_entry1;
                end
            end

            // pin registers
            reg        p0_csb_reg;
            reg        p0_web_reg;
            reg        p1_csb_reg;
            reg  [8:0] p0_addr_reg;
            reg [31:0] p0_din_reg;
            reg  [8:0] p1_addr_reg;
            reg [31:0] p0_dout_reg;
            reg [31:0] p1_dout_reg;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    p0_csb_reg <= 1'b1;
                    p0_web_reg <= 1'b1;
                    p1_csb_reg <= 1'b1;
                end else begin
                    p0_csb_reg <= ~(capture_write | load_read1);
                    p0_web_reg <= ~capture_write;
                    p1_csb_reg <= ~(capture_read | load_read0);
                end
            end

            (* keep *)
            always @(posedge clk) begin
                p0_addr_reg <= capture_write ? stage6_addr_copy : head_entry1_local[8:0];
                p0_din_reg <= stage6_data;
                p1_addr_reg <= capture_read ? write_entry_local[8:0] : head_entry0_local[8:0];
                p0_dout_reg <= p0_dout_pin[bank*32 +: 32];
                p1_dout_reg <= p1_dout_pin[bank*32 +: 32];
            end

            assign p0_csb[bank]           = p0_csb_reg;
            assign p0_web[bank]           = p0_web_reg;
            assign p1_csb[bank]           = p1_csb_reg;
            assign p0_addr[bank*9 +: 9]   = p0_addr_reg;
            assign p0_din[bank*32 +: 32]  = p0_din_reg;
            assign p1_addr[bank*9 +: 9]   = p1_addr_reg;
            assign p0_dout[bank*32 +: 32] = p0_dout_reg;
            assign p1_dout[bank*32 +: 32] = p1_dout_reg;
        end
    endgenerate

    // pins
    assign cap_a0_0_p0_csb   = p0_csb[0];
    assign cap_a0_0_p0_web   = p0_web[0];
    assign cap_a0_0_p0_wmask = 4'b1111;
    assign cap_a0_0_p0_addr  = p0_addr[8:0];
    assign cap_a0_0_p0_din   = p0_din[31:0];
    assign cap_a0_0_p1_csb   = p1_csb[0];
    assign cap_a0_0_p1_addr  = p1_addr[8:0];

    assign cap_a0_1_p0_csb   = p0_csb[1];
    assign cap_a0_1_p0_web   = p0_web[1];
    assign cap_a0_1_p0_wmask = 4'b1111;
    assign cap_a0_1_p0_addr  = p0_addr[17:9];
    assign cap_a0_1_p0_din   = p0_din[63:32];
    assign cap_a0_1_p1_csb   = p1_csb[1];
    assign cap_a0_1_p1_addr  = p1_addr[17:9];

    assign cap_a1_0_p0_csb   = p0_csb[2];
    assign cap_a1_0_p0_web   = p0_web[2];
    assign cap_a1_0_p0_wmask = 4'b1111;
    assign cap_a1_0_p0_addr  = p0_addr[26:18];
    assign cap_a1_0_p0_din   = p0_din[95:64];
    assign cap_a1_0_p1_csb   = p1_csb[2];
    assign cap_a1_0_p1_addr  = p1_addr[26:18];

    assign cap_a1_1_p0_csb   = p0_csb[3];
    assign cap_a1_1_p0_web   = p0_web[3];
    assign cap_a1_1_p0_wmask = 4'b1111;
    assign cap_a1_1_p0_addr  = p0_addr[35:27];
    assign cap_a1_1_p0_din   = p0_din[127:96];
    assign cap_a1_1_p1_csb   = p1_csb[3];
    assign cap_a1_1_p1_addr  = p1_addr[35:27];

    assign p0_dout_pin = {cap_a1_1_p0_dout, cap_a1_0_p0_dout, cap_a0_1_p0_dout, cap_a0_0_p0_dout};
    assign p1_dout_pin = {cap_a1_1_p1_dout, cap_a1_0_p1_dout, cap_a0_1_p1_dout, cap_a0_0_p1_dout};

    // ========================================================================
    // Read data
    // ========================================================================

    reg        load_stage1, load_stage2, load_stage3;
    reg  [1:0] load_stage1_bank0, load_stage2_bank0, load_stage3_bank0;
    reg  [1:0] load_stage1_bank1, load_stage2_bank1, load_stage3_bank1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_stage1 <= 1'b0;
            load_stage2 <= 1'b0;
            load_stage3 <= 1'b0;
            load_data_valid <= 1'b0;
        end else begin
            load_stage1 <= issue;
            load_stage2 <= load_stage1;
            load_stage3 <= load_stage2;
            load_data_valid <= load_stage3;
        end
    end

    always @(posedge clk) begin
        load_stage1_bank0 <= load_bank0;
        load_stage1_bank1 <= load_bank1;
        load_stage2_bank0 <= load_stage1_bank0;
        load_stage2_bank1 <= load_stage1_bank1;
        load_stage3_bank0 <= load_stage2_bank0;
        load_stage3_bank1 <= load_stage2_bank1;

        load_data0 <= p1_dout[load_stage3_bank0*32 +: 32];
        load_data1 <= p0_dout[load_stage3_bank1*32 +: 32];
        old_data <= p1_dout[stage4_bank*32 +: 32];
    end

    // ========================================================================
    // Busy
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_busy <= 1'b0;
        else
            capture_busy <= rd_valid | word_valid | open
                          | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid
                          | (|region_busy0) | (|region_busy1) | queue_valid;
    end

endmodule
