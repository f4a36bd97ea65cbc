// ----------------------------------------------------------------------------
// eboli_prach_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module eboli_prach_tb;

    // ------------------------------------------------------------------------
    // Sizes and codes
    // ------------------------------------------------------------------------

    localparam int IN_DEPTH    = 1 << 19;
    localparam int EXP_DEPTH   = 1 << 14;
    localparam int OCC_DEPTH   = 64;
    localparam int APB_TIMEOUT = 4000;
    localparam int MAX_ERRORS  = 30;

    // Block classes, in order of growing freedom
    localparam int MUST        = 0;
    localparam int MAY_EXACT   = 1;
    localparam int MAY_ANY     = 2;
    localparam int UNSPECIFIED = 3;
    localparam int ABSENT      = 4;

    // Block states
    localparam int NONE     = 0;
    localparam int RUNNING  = 1;
    localparam int COMPLETE = 2;
    localparam int CUT      = 3;

    localparam logic [12:0] ADDR_ID     = 13'h000;
    localparam logic [12:0] ADDR_CTRL   = 13'h004;
    localparam logic [12:0] ADDR_STATUS = 13'h008;
    localparam logic [12:0] ADDR_FORMAT = 13'h010;
    localparam logic [12:0] ADDR_SCALE  = 13'h02C;
    localparam logic [12:0] ADDR_KERNEL = 13'h1000;
    localparam logic [31:0] ID_VALUE    = 32'h5052_4143;

    localparam int CTRL_ENABLE     = 1;
    localparam int CTRL_CORE_RESET = 2;
    localparam int CTRL_FH_RESET   = 4;

    localparam int ST_SMP_OVERRUN   = 0;
    localparam int ST_CAP_OVERRUN   = 1;
    localparam int ST_CORE_IN_RESET = 2;
    localparam int ST_FH_IN_RESET   = 3;
    localparam int ST_SMP_PENDING   = 4;
    localparam int ST_BUSY          = 5;

    // Minimum reset length: two cycles of the slowest running clock (pclk)
    localparam real RESET_MIN_NS = 80.0;

    localparam real SMP_PERIOD_NS = 16.276;
    localparam real BIN_PERIOD_NS = 20.0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real  core_period = 12.0;
    bit   core_run    = 1'b1;
    int   core_steps  = 0;
    bit   smp_run     = 1'b1;
    bit   fh_run      = 1'b1;
    logic core_clk    = 1'b0;
    logic smp_clk     = 1'b0;
    logic fh_clk      = 1'b0;
    logic pclk        = 1'b0;
    longint core_cycles = 0;

    // A stopped clock finishes its high phase and stays low, so no pulse is cut.
    // While core_clk is stopped, core_steps gives single pulses on its grid.
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        #1.7;
        forever begin
            #(core_period / 2.0);
            if (core_run || core_clk)
                core_clk = ~core_clk;
            else if (core_steps > 0) begin
                core_steps--;
                core_clk = 1'b1;
            end
        end
    end

    initial begin
        #0.9;
        forever begin
            #8.138;
            if (smp_run || smp_clk)
                smp_clk = ~smp_clk;
        end
    end

    initial begin
        #3.1;
        forever begin
            #10.0;
            if (fh_run || fh_clk)
                fh_clk = ~fh_clk;
        end
    end

    initial begin
        #5.3;
        forever #20.0 pclk = ~pclk;
    end

    always @(posedge core_clk)
        core_cycles <= core_cycles + 1;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        rst_n      = 1'b0;
    logic [31:0] iq_data    = '0;
    logic        iq_ant     = 1'b0;
    logic        iq_valid   = 1'b0;
    logic        iq_slot    = 1'b0;
    logic [31:0] bin_data;
    logic [11:0] bin_tag;
    logic        bin_valid;
    logic        bin_ready  = 1'b1;
    logic [12:0] apb_addr   = '0;
    logic        apb_sel    = 1'b0;
    logic        apb_enable = 1'b0;
    logic        apb_write  = 1'b0;
    logic [31:0] apb_wdata  = '0;
    logic [3:0]  apb_strb   = '0;
    logic [2:0]  apb_prot   = '0;
    logic [31:0] apb_rdata;
    logic        apb_ready;
    logic        apb_slverr;
    logic        test_mode  = 1'b0;
    logic        scan_en    = 1'b0;
    logic [15:0] scan_in    = '0;
    logic [15:0] scan_out;

    eboli_prach dut (
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .smp_clk    (smp_clk),
        .iq_data    (iq_data),
        .iq_ant     (iq_ant),
        .iq_valid   (iq_valid),
        .iq_slot    (iq_slot),
        .fh_clk     (fh_clk),
        .bin_data   (bin_data),
        .bin_tag    (bin_tag),
        .bin_valid  (bin_valid),
        .bin_ready  (bin_ready),
        .pclk       (pclk),
        .apb_addr   (apb_addr),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_wdata  (apb_wdata),
        .apb_strb   (apb_strb),
        .apb_prot   (apb_prot),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------

    int error_count = 0;

    function automatic void error(string message);
        error_count++;
        $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
        if (error_count >= MAX_ERRORS) begin
            $display("too many errors");
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("%0.3f us: %s", $realtime / 1000.0, message);
    endfunction

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    bit  apb_busy     = 1'b0;
    real apb_last_end = -1.0;

    // Inputs change 1 ns after the pclk edge and the response is sampled at
    // the falling edge before the completing one, so the bench never races
    // the design at an edge. An access that starts where the last one ended
    // skips the idle cycle, so two writes can hold a bit for two pclk cycles.
    task automatic apb_access(input bit write, input logic [12:0] addr,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic slverr, output int cycles,
                              input logic [3:0] strobe = 4'hF);
        wait (!apb_busy);
        apb_busy = 1'b1;
        if ($realtime != apb_last_end) begin
            @(posedge pclk);
            #1.0;
        end
        apb_addr   = addr;
        apb_write  = write;
        apb_wdata  = wdata;
        apb_strb   = write ? strobe : 4'h0;
        apb_sel    = 1'b1;
        apb_enable = 1'b0;

        @(posedge pclk);
        #1.0;
        apb_enable = 1'b1;

        cycles = 0;
        forever begin
            @(negedge pclk);
            cycles++;
            if (apb_ready === 1'b1) begin
                rdata  = apb_rdata;
                slverr = apb_slverr;
                break;
            end
            if (cycles >= APB_TIMEOUT) begin
                error($sformatf("APB access to %03x never completed", addr));
                rdata  = 'x;
                slverr = 1'bx;
                break;
            end
            @(posedge pclk);
        end
        @(posedge pclk);
        #1.0;
        apb_sel      = 1'b0;
        apb_enable   = 1'b0;
        apb_last_end = $realtime;
        apb_busy     = 1'b0;
    endtask

    task automatic apb_write_check(input logic [12:0] addr, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic        slverr;
        int          cycles;
        apb_access(1'b1, addr, wdata, rdata, slverr, cycles);
        if (slverr !== 1'b0)
            error($sformatf("APB write %03x = %08x refused", addr, wdata));
    endtask

    task automatic apb_read(input logic [12:0] addr, output logic [31:0] rdata);
        logic slverr;
        int   cycles;
        apb_access(1'b0, addr, 32'h0, rdata, slverr, cycles);
        if (slverr !== 1'b0)
            error($sformatf("APB read %03x refused", addr));
    endtask

    // ------------------------------------------------------------------------
    // Test case data
    // ------------------------------------------------------------------------

    string       case_name;
    logic [31:0] cfg_mem  [0:255];
    logic [31:0] kern_mem [0:1023];
    logic [39:0] in_mem   [0:IN_DEPTH-1];
    logic [43:0] exp_mem  [0:EXP_DEPTH-1];

    int  in_count;
    int  exp_count;
    int  case_short;
    int  case_n;
    int  case_slot_len;
    int  case_start_offset;
    int  case_cp_len;
    int  case_rep_len;
    int  case_cic_ratio;
    int  case_kernel_words;
    int  case_occasions;
    int  open_index  [0:OCC_DEPTH-1];
    int  last_sample [0:OCC_DEPTH-1];
    int  exp_base    [0:OCC_DEPTH-1][0:1];
    int  exp_occ     [0:OCC_DEPTH-1];
    int  occ_reset_value;

    function automatic bit file_exists(string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    // Occasions open where the strobe rule of the specification opens them
    function automatic void find_openings();
        bit is_open = 1'b0;
        int count   = 0;
        int found   = 0;
        for (int i = 0; i < in_count; i++) begin
            logic [39:0] word = in_mem[i + 1];
            if (word[32] == 1'b0) begin
                if (is_open)
                    count++;
                if (word[33]) begin
                    if (!(is_open && count > 0 && case_slot_len > 0 && count % case_slot_len == 0)) begin
                        if (found < OCC_DEPTH)
                            open_index[found] = i;
                        found++;
                        is_open = 1'b1;
                        count   = 0;
                    end
                end
            end
            if (is_open && found <= case_occasions && found > 0 && i >= last_sample[found - 1])
                is_open = 1'b0;
        end
        if (found != case_occasions)
            error($sformatf("%s: %0d openings in the samples, %0d occasions in the case",
                            case_name, found, case_occasions));
    endfunction

    // Facts are "key value" lines; last_sample_K is the occasion's last window sample
    task automatic read_facts(string path);
        int    fd;
        string line;
        string key;
        int    value;
        int    count = 0;
        int    k;
        fd = $fopen(path, "r");
        case_occasions = 0;
        while ($fgets(line, fd)) begin
            if ($sscanf(line, "%s %d", key, value) != 2)
                continue;
            if (key == "occasions")
                case_occasions = value;
            else if (key.len() > 12 && key.substr(0, 11) == "last_sample_" &&
                     key.substr(key.len() - 5, key.len() - 1) != "_ant0" &&
                     key.substr(key.len() - 5, key.len() - 1) != "_ant1") begin
                k = key.substr(12, key.len() - 1).atoi();
                if (k < OCC_DEPTH) begin
                    last_sample[k] = value;
                    count++;
                end
            end
        end
        $fclose(fd);
        if (count != case_occasions)
            error($sformatf("%s: %0d last samples for %0d occasions", path, count, case_occasions));
    endtask

    task automatic load_case(string name);
        string path = {"tests/cases/", name};
        int    found;
        case_name = name;
        foreach (cfg_mem[i])
            cfg_mem[i] = '1;

        if (!file_exists({path, ".cfg.hex"}) || !file_exists({path, ".kern.hex"}) ||
            !file_exists({path, ".in.hex"}) || !file_exists({path, ".exp.hex"}) ||
            !file_exists({path, ".txt"})) begin
            error($sformatf("test case %s is missing from tests/cases", name));
            $display("BENCH FAIL");
            $finish;
        end
        $readmemh({path, ".cfg.hex"}, cfg_mem);
        $readmemh({path, ".kern.hex"}, kern_mem);
        $readmemh({path, ".in.hex"}, in_mem);
        $readmemh({path, ".exp.hex"}, exp_mem);
        in_count  = int'(in_mem[0]);
        exp_count = int'(exp_mem[0]);
        if (in_count <= 0 || in_count >= IN_DEPTH || exp_count < 0 || exp_count >= EXP_DEPTH)
            error($sformatf("%s: sample count %0d or bin count %0d out of range", name, in_count, exp_count));

        // Format and slot length from the register writes
        case_short        = 0;
        case_slot_len     = 0;
        case_start_offset = 0;
        case_cp_len       = 0;
        case_rep_len      = 0;
        case_cic_ratio    = 1;
        for (int p = 0; p < 127 && cfg_mem[2 * p] != 32'hFFFF_FFFF; p++) begin
            if (cfg_mem[2 * p][12:0] == ADDR_FORMAT) begin
                case_short     = cfg_mem[2 * p + 1][0];
                case_cic_ratio = 1 << cfg_mem[2 * p + 1][2:1];
            end
            if (cfg_mem[2 * p][12:0] == 13'h01C)
                case_start_offset = cfg_mem[2 * p + 1][15:0];
            if (cfg_mem[2 * p][12:0] == 13'h020)
                case_cp_len = cfg_mem[2 * p + 1][11:0];
            if (cfg_mem[2 * p][12:0] == 13'h024)
                case_rep_len = cfg_mem[2 * p + 1][11:0];
            if (cfg_mem[2 * p][12:0] == 13'h028)
                case_slot_len = cfg_mem[2 * p + 1][19:0];
        end
        case_n            = case_short ? 139 : 839;
        case_kernel_words = case_short ? 256 : 1024;

        read_facts({path, ".txt"});

        // Expected antenna blocks, one occasion per new occasion number
        found = 0;
        for (int k = 0; k < OCC_DEPTH; k++) begin
            exp_base[k][0] = -1;
            exp_base[k][1] = -1;
            exp_occ[k]     = -1;
        end
        for (int i = 1; i <= exp_count; i++) begin
            logic [11:0] tag = exp_mem[i][43:32];
            if (tag[11]) begin
                if (found == 0 || exp_occ[found - 1] != int'(tag[8:6]) || exp_base[found - 1][tag[9]] >= 0) begin
                    if (found < OCC_DEPTH)
                        exp_occ[found] = tag[8:6];
                    found++;
                end
                if (found <= OCC_DEPTH)
                    exp_base[found - 1][tag[9]] = i;
                if (i + case_n - 1 > exp_count || exp_mem[i + case_n - 1][42] !== 1'b1)
                    error($sformatf("%s: expected block at line %0d is not %0d bins long", name, i, case_n));
            end
        end
        if (found != case_occasions)
            error($sformatf("%s: %0d expected occasions, %0d in the facts", name, found, case_occasions));
        occ_reset_value = (exp_occ[0] + 7) % 8;

        find_openings();
        note($sformatf("case %s: %0d samples, %0d bins, %0d occasions, N %0d",
                       name, in_count, exp_count, case_occasions, case_n));
    endtask

    // ------------------------------------------------------------------------
    // Occasions opened in the design
    // ------------------------------------------------------------------------

    // Indexed by the design's occasion number
    bit     slot_used       [0:7];
    int     slot_file       [0:7];
    int     slot_seq        [0:7];
    int     slot_class      [0:7][0:1];
    int     slot_state      [0:7][0:1];
    bit     slot_reported   [0:7];
    int     slot_length     [0:7];
    longint slot_last_cycle [0:7];
    real    slot_last_time  [0:7];
    longint slot_done_cycle [0:7][0:1];
    real    slot_done_time  [0:7][0:1];

    int  open_class  = MUST;
    bit  enable_seen = 1'b0;
    bit  occ_open    = 1'b0;
    int  occ_counter = 0;
    int  occ_current = 0;
    int  occ_file    = -1;
    int  a0_count    = 0;
    int  seq_counter = 0;
    int  drive_index = -1;
    int  skip_request = 0;

    function automatic int file_occasion_at(int index);
        for (int k = 0; k < case_occasions && k < OCC_DEPTH; k++)
            if (open_index[k] == index)
                return k;
        return -1;
    endfunction

    function automatic void open_occasion(int index);
        int d;
        occ_counter = (occ_counter + 1) % 8;
        d = occ_counter;
        if (slot_used[d])
            for (int a = 0; a < 2; a++)
                if (slot_class[d][a] == MUST && slot_state[d][a] != COMPLETE)
                    error($sformatf("occasion %0d antenna %0d never left before its number came round again", d, a));
        slot_used[d]       = 1'b1;
        slot_file[d]       = file_occasion_at(index);
        slot_seq[d]        = seq_counter++;
        slot_reported[d]   = 1'b0;
        slot_length[d]     = case_n;
        for (int a = 0; a < 2; a++) begin
            slot_class[d][a] = (slot_file[d] >= 0) ? open_class : MAY_ANY;
            slot_state[d][a] = NONE;
        end
        occ_open    = 1'b1;
        occ_current = d;
        occ_file    = slot_file[d];
        a0_count    = 0;
    endfunction

    // Called at the edge where the design takes sample index
    function automatic void track_sample(int index, bit slot, bit ant);
        drive_index = index;
        if (!enable_seen)
            return;
        if (ant == 1'b0) begin
            if (occ_open)
                a0_count++;
            if (slot && !(occ_open && a0_count > 0 && case_slot_len > 0 && a0_count % case_slot_len == 0))
                open_occasion(index);
        end
        if (occ_open && occ_file >= 0 && index >= last_sample[occ_file]) begin
            slot_last_cycle[occ_current] = core_cycles;
            slot_last_time[occ_current]  = $realtime;
            occ_open = 1'b0;
        end
    endfunction

    function automatic void raise_class(int d, int a, int cls);
        if (slot_class[d][a] != ABSENT && slot_state[d][a] != COMPLETE && slot_class[d][a] < cls)
            slot_class[d][a] = cls;
    endfunction

    function automatic void touch_inflight(int cls);
        for (int d = 0; d < 8; d++)
            if (slot_used[d] && !slot_reported[d])
                for (int a = 0; a < 2; a++)
                    raise_class(d, a, cls);
    endfunction

    function automatic void touch_input(int cls);
        if (occ_open)
            for (int a = 0; a < 2; a++)
                if (cls == ABSENT)
                    slot_class[occ_current][a] = ABSENT;
                else
                    raise_class(occ_current, a, cls);
    endfunction

    function automatic bit must_pending();
        for (int d = 0; d < 8; d++)
            if (slot_used[d])
                for (int a = 0; a < 2; a++)
                    if (slot_class[d][a] == MUST && slot_state[d][a] != COMPLETE)
                        return 1'b1;
        return 1'b0;
    endfunction

    function automatic void report_pending();
        for (int d = 0; d < 8; d++)
            if (slot_used[d])
                for (int a = 0; a < 2; a++)
                    if (slot_class[d][a] == MUST && slot_state[d][a] != COMPLETE)
                        error($sformatf("occasion %0d (case occasion %0d) antenna %0d did not leave",
                                        d, slot_file[d], a));
    endfunction

    // One line for each occasion that has settled, touched or not
    function automatic void report_occasions();
        string state_name [4] = '{"none", "running", "complete", "cut"};
        string class_name [5] = '{"must", "exact if out", "any", "unspecified", "dropped"};
        for (int d = 0; d < 8; d++)
            if (slot_used[d] && !slot_reported[d] && slot_state[d][0] != RUNNING && slot_state[d][1] != RUNNING) begin
                note($sformatf("occasion %0d: antenna 0 %s (%s), antenna 1 %s (%s)", d,
                               state_name[slot_state[d][0]], class_name[slot_class[d][0]],
                               state_name[slot_state[d][1]], class_name[slot_class[d][1]]));
                slot_reported[d] = 1'b1;
            end
    endfunction

    function automatic void forget_occasions();
        for (int d = 0; d < 8; d++)
            slot_used[d] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // East port monitor
    // ------------------------------------------------------------------------

    bit     monitor_on   = 1'b0;
    bit     mon_open     = 1'b0;
    int     mon_occ;
    int     mon_ant;
    int     mon_index;
    int     mon_base;
    int     mon_length;
    int     mon_exponent;
    int     mon_mismatches;
    int     bins_total   = 0;
    real    last_bin_time = 0.0;

    function automatic void close_cut();
        if (slot_class[mon_occ][mon_ant] == MUST)
            error($sformatf("occasion %0d antenna %0d cut short after %0d bins with no reset",
                            mon_occ, mon_ant, mon_index));
        slot_state[mon_occ][mon_ant] = CUT;
        mon_open = 1'b0;
    endfunction

    function automatic void start_block(int occ, int ant, int exponent);
        int file;
        mon_open       = 1'b1;
        mon_occ        = occ;
        mon_ant        = ant;
        mon_index      = 0;
        mon_base       = -1;
        mon_exponent   = exponent;
        mon_mismatches = 0;
        mon_length     = case_n;
        if (!slot_used[occ]) begin
            error($sformatf("block of occasion %0d antenna %0d, which was never opened", occ, ant));
            slot_class[occ][ant] = MAY_ANY;
            slot_state[occ][ant] = RUNNING;
            return;
        end
        if (slot_class[occ][ant] == ABSENT)
            error($sformatf("occasion %0d antenna %0d should have been dropped", occ, ant));
        if (slot_state[occ][ant] != NONE)
            error($sformatf("occasion %0d antenna %0d leaves a second time", occ, ant));
        if (ant == 1 && slot_state[occ][0] == NONE && slot_class[occ][0] == MUST)
            error($sformatf("occasion %0d antenna 1 ahead of antenna 0", occ));
        slot_state[occ][ant] = RUNNING;
        mon_length = slot_length[occ];
        file = slot_file[occ];
        if (file >= 0 && slot_class[occ][ant] < MAY_ANY)
            mon_base = exp_base[file][ant];
        if (mon_base >= 0 && exponent != int'(exp_mem[mon_base][37:32]))
            error($sformatf("occasion %0d antenna %0d exponent %0d, expected %0d",
                            occ, ant, exponent, exp_mem[mon_base][37:32]));
    endfunction

    function automatic void take_bin(logic [11:0] tag, logic [31:0] data);
        bit unspecified;
        bins_total++;
        last_bin_time = $realtime;
        if (tag[11]) begin
            if (mon_open)
                close_cut();
            start_block(tag[8:6], tag[9], tag[5:0]);
        end else if (!mon_open) begin
            error($sformatf("bin with tag %03x outside an antenna block", tag));
            return;
        end

        // A block whose format changed in the core may have any length, so
        // only its last marker ends it.
        unspecified = slot_class[mon_occ][mon_ant] == UNSPECIFIED;
        if (!unspecified && (int'(tag[8:6]) != mon_occ || int'(tag[9]) != mon_ant || int'(tag[5:0]) != mon_exponent))
            error($sformatf("bin %0d of occasion %0d antenna %0d carries tag %03x",
                            mon_index, mon_occ, mon_ant, tag));
        if (!unspecified && tag[10] != (mon_index == mon_length - 1))
            error($sformatf("last marker %0d on bin %0d of occasion %0d antenna %0d",
                            tag[10], mon_index, mon_occ, mon_ant));
        if (mon_base >= 0 && mon_index < mon_length && data !== exp_mem[mon_base + mon_index][31:0]) begin
            if (mon_mismatches < 4)
                error($sformatf("occasion %0d antenna %0d bin %0d is %08x, expected %08x",
                                mon_occ, mon_ant, mon_index, data, exp_mem[mon_base + mon_index][31:0]));
            mon_mismatches++;
        end
        mon_index++;

        if (tag[10] || (!unspecified && mon_index >= mon_length)) begin
            if (mon_mismatches > 0)
                note($sformatf("occasion %0d antenna %0d: %0d of %0d bins differ",
                               mon_occ, mon_ant, mon_mismatches, mon_length));
            slot_state[mon_occ][mon_ant]      = tag[10] ? COMPLETE : CUT;
            slot_done_cycle[mon_occ][mon_ant] = core_cycles;
            slot_done_time[mon_occ][mon_ant]  = $realtime;
            mon_open = 1'b0;
        end
    endfunction

    always @(posedge fh_clk) begin
        if (monitor_on && rst_n) begin
            if (bin_valid === 1'bx)
                error("bin_valid unknown after reset");
            else if (bin_valid === 1'b1 && bin_ready === 1'b1)
                take_bin(bin_tag, bin_data);
        end
    end

    // Framer back pressure: 0 ready, 1 random, 2 held low
    int ready_mode = 0;

    always @(posedge fh_clk) begin
        case (ready_mode)
            0:       bin_ready <= 1'b1;
            1:       bin_ready <= ($urandom % 100) < 55;
            default: bin_ready <= 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // West port driver
    // ------------------------------------------------------------------------

    // Samples go out in file order, and each is tracked at the edge that takes it
    task automatic drive_range(int first, int last, int gap_percent);
        int  taken = -1;
        int  index = first;
        bit  slot_bit;
        bit  ant_bit;
        drive_index = -1;
        while (index <= last) begin
            logic [39:0] word = in_mem[index + 1];
            if (skip_request > 0) begin
                index += skip_request;
                skip_request = 0;
                continue;
            end
            @(posedge smp_clk);
            if (taken >= 0)
                track_sample(taken, slot_bit, ant_bit);
            #1.0;
            iq_data  = word[31:0];
            iq_ant   = word[32];
            iq_slot  = word[33];
            iq_valid = 1'b1;
            taken    = index;
            slot_bit = word[33];
            ant_bit  = word[32];
            index++;
            if (word[32] && gap_percent > 0 && ($urandom % 100) < gap_percent) begin
                @(posedge smp_clk);
                track_sample(taken, slot_bit, ant_bit);
                taken = -1;
                #1.0;
                iq_valid = 1'b0;
                iq_slot  = 1'b0;
            end
        end
        @(posedge smp_clk);
        if (taken >= 0)
            track_sample(taken, slot_bit, ant_bit);
        #1.0;
        iq_valid = 1'b0;
        iq_slot  = 1'b0;
    endtask

    // Occasions first_k to last_k of the case with a short lead and tail,
    // starting on antenna 0
    task automatic replay_span(int first_k, int last_k);
        int first = open_index[first_k] - 64;
        int last  = last_sample[last_k] + 256;
        if (first < 0)
            first = 0;
        if (in_mem[first + 1][32])
            first++;
        if (last > in_count - 1)
            last = in_count - 1;
        if (!in_mem[last + 1][32] && last > first)
            last--;
        drive_range(first, last, 0);
    endtask

    task automatic replay(int k);
        replay_span(k, k);
    endtask

    function automatic int window_middle(int k);
        return open_index[k] + (last_sample[k] - open_index[k]) / 2;
    endfunction

    task automatic wait_sample(int index);
        wait (drive_index >= index);
    endtask

    task automatic wait_bins(int ant, int count);
        wait (mon_open && mon_ant == ant && mon_index >= count);
    endtask

    // ------------------------------------------------------------------------
    // Programming and resets
    // ------------------------------------------------------------------------

    int ctrl_value = 0;

    task automatic read_status(output logic [31:0] status);
        apb_read(ADDR_STATUS, status);
    endtask

    task automatic status_bit(int bit_index, bit value, string where);
        logic [31:0] status;
        read_status(status);
        if (status[bit_index] !== value)
            error($sformatf("%s: STATUS bit %0d is %0d", where, bit_index, status[bit_index]));
    endtask

    task automatic wait_status_clear(int bit_index, int limit_cycles, string what);
        logic [31:0] status;
        for (int i = 0; i < limit_cycles; i++) begin
            read_status(status);
            if (!status[bit_index])
                return;
        end
        error($sformatf("STATUS.%s still set after %0d reads", what, limit_cycles));
    endtask

    task automatic program_kernel();
        for (int j = 0; j < case_kernel_words; j++)
            apb_write_check(ADDR_KERNEL + 13'(4 * j), kern_mem[j]);
    endtask

    task automatic program_registers();
        for (int p = 0; p < 127 && cfg_mem[2 * p] != 32'hFFFF_FFFF; p++) begin
            apb_write_check(cfg_mem[2 * p][12:0], cfg_mem[2 * p + 1]);
            if (cfg_mem[2 * p][12:0] == ADDR_CTRL)
                ctrl_value = cfg_mem[2 * p + 1];
        end
        wait_status_clear(ST_SMP_PENDING, 200, "SMP_PENDING");
        enable_seen = 1'b1;
    endtask

    task automatic chip_reset_pulse(real length_ns);
        touch_inflight(MAY_EXACT);
        if (mon_open) begin
            slot_state[mon_occ][mon_ant] = CUT;
            mon_open = 1'b0;
        end
        rst_n       = 1'b0;
        enable_seen = 1'b0;
        occ_open    = 1'b0;
        occ_counter = occ_reset_value;
        ctrl_value  = 0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    // Chip reset, then registers again; the kernel memory keeps its words
    task automatic chip_reset(real length_ns);
        chip_reset_pulse(length_ns);
        repeat (3) @(posedge pclk);
        wait_status_clear(ST_CORE_IN_RESET, 200, "CORE_IN_RESET");
        wait_status_clear(ST_FH_IN_RESET, 200, "FH_IN_RESET");
        program_registers();
    endtask

    task automatic start_case(string name);
        load_case(name);
        chip_reset_pulse(200.0);
        forget_occasions();
        repeat (3) @(posedge pclk);
        wait_status_clear(ST_CORE_IN_RESET, 200, "CORE_IN_RESET");
        wait_status_clear(ST_FH_IN_RESET, 200, "FH_IN_RESET");
        monitor_on = 1'b1;
        program_kernel();
        program_registers();
    endtask

    task automatic core_reset_on();
        apb_write_check(ADDR_CTRL, ctrl_value | CTRL_CORE_RESET);
        touch_inflight(MAY_EXACT);
    endtask

    task automatic fh_reset_touch();
        if (mon_open) begin
            raise_class(mon_occ, mon_ant, MAY_EXACT);
            slot_state[mon_occ][mon_ant] = CUT;
            mon_open = 1'b0;
            if (mon_length - mon_index < 40)
                touch_next(mon_occ, mon_ant);
        end else
            touch_next(-1, 1);
    endtask

    // The block after (occ, ant) in output order; occ -1 for the oldest waiting
    function automatic void touch_next(int occ, int ant);
        int best = -1;
        if (occ >= 0 && ant == 0) begin
            raise_class(occ, 1, MAY_EXACT);
            return;
        end
        for (int d = 0; d < 8; d++)
            if (slot_used[d] && !slot_reported[d] && (occ < 0 || slot_seq[d] > slot_seq[occ]) &&
                (slot_state[d][0] == NONE || slot_state[d][1] == NONE) &&
                slot_class[d][0] != ABSENT)
                if (best < 0 || slot_seq[d] < slot_seq[best])
                    best = d;
        if (best >= 0)
            raise_class(best, slot_state[best][0] == NONE ? 0 : 1, MAY_EXACT);
    endfunction

    task automatic fh_reset_on();
        apb_write_check(ADDR_CTRL, ctrl_value | CTRL_FH_RESET);
        fh_reset_touch();
    endtask

    task automatic soft_reset_off();
        apb_write_check(ADDR_CTRL, ctrl_value);
    endtask

    task automatic core_reset_pulse();
        core_reset_on();
        soft_reset_off();
    endtask

    task automatic fh_reset_pulse();
        fh_reset_on();
        soft_reset_off();
    endtask

    task automatic both_reset_pulse();
        apb_write_check(ADDR_CTRL, ctrl_value | CTRL_CORE_RESET | CTRL_FH_RESET);
        touch_inflight(MAY_EXACT);
        fh_reset_touch();
        soft_reset_off();
    endtask

    // ------------------------------------------------------------------------
    // Waiting and checks
    // ------------------------------------------------------------------------

    // Every block that must leave has left and the port is quiet. A core that
    // still holds a partial occasion stays busy until the next first word, so
    // BUSY is only required where no occasion was cut in its input.
    task automatic wait_idle(int limit_us, bit check_busy = 1'b1);
        logic [31:0] status;
        real start = $realtime;
        forever begin
            repeat (25) @(posedge pclk);
            read_status(status);
            if (mon_open && $realtime - last_bin_time > 1000.0 && slot_class[mon_occ][mon_ant] != MUST)
                close_cut();
            if (!must_pending() && !mon_open && $realtime - last_bin_time > 1000.0 &&
                (!check_busy || !status[ST_BUSY])) begin
                report_occasions();
                return;
            end
            if ($realtime - start > limit_us * 1000.0) begin
                report_pending();
                if (mon_open)
                    error($sformatf("occasion %0d antenna %0d stopped after %0d bins", mon_occ, mon_ant, mon_index));
                if (check_busy && status[ST_BUSY])
                    error("STATUS.BUSY still set");
                report_occasions();
                return;
            end
        end
    endtask

    task automatic wait_us(int us);
        #(us * 1000.0);
    endtask

    task automatic expect_overruns(bit smp, bit cap, string where);
        logic [31:0] status;
        read_status(status);
        if (status[ST_SMP_OVERRUN] !== smp || status[ST_CAP_OVERRUN] !== cap)
            error($sformatf("%s: SMP_OVERRUN %0d CAP_OVERRUN %0d, expected %0d %0d",
                            where, status[ST_SMP_OVERRUN], status[ST_CAP_OVERRUN], smp, cap));
        apb_write_check(ADDR_STATUS, 32'h3);
    endtask

    function automatic int slot_of_file(int k);
        int best = -1;
        for (int d = 0; d < 8; d++)
            if (slot_used[d] && slot_file[d] == k)
                if (best < 0 || slot_seq[d] > slot_seq[best])
                    best = d;
        return best;
    endfunction

    // Cycles from the last sample to antenna 0, and from antenna 0 to antenna 1
    task automatic report_transform(int k, string figure);
        int     d = slot_of_file(k);
        longint first_part;
        longint second_part;
        if (d < 0 || slot_state[d][0] != COMPLETE || slot_state[d][1] != COMPLETE) begin
            error($sformatf("case occasion %0d has no complete output to time", k));
            return;
        end
        first_part  = slot_done_cycle[d][0] - slot_last_cycle[d];
        second_part = slot_done_cycle[d][1] - slot_done_cycle[d][0];
        note($sformatf("last sample to antenna 0 %0d cycles, antenna 0 to antenna 1 %0d cycles",
                       first_part, second_part));
        $display("FIGURE %s %0d", figure, first_part > second_part ? first_part : second_part);
        if (figure == "long_transform_cycles")
            $display("FIGURE finish_ns %0d", longint'(slot_done_time[d][1] - slot_last_time[d]));
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic run_case(string name, int gap_percent, int limit_us);
        start_case(name);
        drive_range(0, in_count - 1, gap_percent);
        wait_idle(limit_us);
        expect_overruns(1'b0, 1'b0, name);
    endtask

    task automatic test_workload();
        run_case("long5k", 0, 1500);
        report_transform(0, "long_transform_cycles");
    endtask

    // BUSY while the occasion is captured, transformed and read out
    task automatic busy_watch(int k);
        wait_sample(window_middle(k));
        status_bit(ST_BUSY, 1'b1, "mid-window");
        wait_sample(last_sample[k]);
        status_bit(ST_BUSY, 1'b1, "last sample");
        wait_bins(0, 20);
        status_bit(ST_BUSY, 1'b1, "antenna 0 readout");
        wait_bins(1, 20);
        status_bit(ST_BUSY, 1'b1, "antenna 1 readout");
    endtask

    task automatic test_short();
        start_case("short30k");
        status_bit(ST_BUSY, 1'b0, "before the occasion");
        fork
            drive_range(0, in_count - 1, 0);
            busy_watch(0);
        join
        wait_idle(400);
        status_bit(ST_BUSY, 1'b0, "after the occasion");
        expect_overruns(1'b0, 1'b0, "short30k");
        report_transform(0, "short_transform_cycles");
    endtask

    task automatic test_b2b_short();
        start_case("b2b_short");
        ready_mode = 1;
        drive_range(0, in_count - 1, 0);
        wait_idle(1500);
        ready_mode = 0;
        expect_overruns(1'b0, 1'b0, "b2b_short");
    endtask

    // The case spaces its occasions a slot apart, which leaves room for any
    // stall. The windows are driven 120 us apart instead, so the next occasion
    // fits with bin_ready high and finds antenna 1's region busy after the
    // 100 us stall.
    task automatic test_stall();
        logic [31:0] status;
        int dropped = 0;
        int stall_us = 100;
        void'($value$plusargs("stall_us=%d", stall_us));
        start_case("b2b_long");
        open_class = MAY_EXACT;
        fork
            for (int k = 0; k < case_occasions; k++) begin
                replay(k);
                wait_us(120);
            end
            begin
                wait_bins(0, 1);
                ready_mode = 2;
                wait_us(stall_us);
                ready_mode = 0;
            end
        join
        wait_idle(2000);
        for (int k = 0; k < case_occasions; k++) begin
            int d = slot_of_file(k);
            if (d < 0)
                error($sformatf("case occasion %0d never opened", k));
            else if (slot_state[d][0] == NONE && slot_state[d][1] == NONE)
                dropped++;
            else if (slot_state[d][0] != COMPLETE || slot_state[d][1] != COMPLETE)
                error($sformatf("occasion %0d left in part", d));
        end
        note($sformatf("%0d of %0d occasions dropped", dropped, case_occasions));
        if (dropped == 0)
            error("no occasion was dropped by the stall");
        read_status(status);
        if (status[ST_CAP_OVERRUN] != (dropped > 0))
            error($sformatf("CAP_OVERRUN %0d with %0d occasions dropped", status[ST_CAP_OVERRUN], dropped));
        if (status[ST_SMP_OVERRUN])
            error("SMP_OVERRUN set by a fronthaul stall");
        apb_write_check(ADDR_STATUS, 32'h3);
        interlock_sweep();
        open_class = MUST;
    endtask

    // Interlock at the end of a load

    // Interleaved sample whose arrival gives the first Farrow output of
    // occasion k, two FIR samples after CP_LEN for the interpolator's taps
    function automatic int first_word_sample(int k);
        return open_index[k] + 2 * (case_start_offset + 2 * case_cic_ratio * (case_cp_len + 2));
    endfunction

    localparam int SWEEP_POINTS = 6;

    int  sweep_first     [0:SWEEP_POINTS-1];
    int  sweep_second    [0:SWEEP_POINTS-1];
    bit  sweep_cap       [0:SWEEP_POINTS-1];
    real sweep_word_time [0:SWEEP_POINTS-1];
    real sweep_stall_end [0:SWEEP_POINTS-1];

    // Antenna 1 starts its load when antenna 0's last bin enters the FIFO,
    // at most 16 bins before it leaves, so the earliest load start is taken
    // from the port. The load takes N/2 core cycles, and a margin of twice
    // that is allowed before a point must keep its occasion.
    task automatic interlock_check(int v, int delta_ns);
        int    d0 = sweep_first[v];
        int    d1 = sweep_second[v];
        bit    dropped;
        string outcome;
        real   load_start;
        real   load_ns = case_n / 2 * core_period;
        if (slot_state[d0][0] != COMPLETE || slot_state[d0][1] != COMPLETE) begin
            error($sformatf("interlock %0d ns: occasion %0d did not leave whole", delta_ns, d0));
            return;
        end
        if (slot_state[d1][0] == NONE && slot_state[d1][1] == NONE)
            dropped = 1'b1;
        else if (slot_state[d1][0] == COMPLETE && slot_state[d1][1] == COMPLETE)
            dropped = 1'b0;
        else begin
            error($sformatf("interlock %0d ns: occasion %0d left in part", delta_ns, d1));
            return;
        end

        outcome = "kept";
        if (dropped)
            outcome = "dropped";

        load_start = slot_done_time[d0][0] - 16.0 * BIN_PERIOD_NS;
        note($sformatf("interlock %0d ns: stall end %0.3f us, load start %0.3f us from the first word, occasion %0d %s",
                       delta_ns, (sweep_stall_end[v] - sweep_word_time[v]) / 1000.0,
                       (load_start - sweep_word_time[v]) / 1000.0, d1, outcome));
        if (sweep_cap[v] != dropped)
            error($sformatf("interlock %0d ns: CAP_OVERRUN %0d with occasion %0d %s",
                            delta_ns, sweep_cap[v], d1, outcome));
        if (!dropped && load_start > sweep_word_time[v] + 1000.0)
            error($sformatf("interlock %0d ns: occasion %0d kept although the load started after its first word",
                            delta_ns, d1));
        if (dropped && load_start + 2.0 * load_ns < sweep_word_time[v] - 1000.0)
            error($sformatf("interlock %0d ns: occasion %0d dropped although the load ended before its first word",
                            delta_ns, d1));
    endtask

    // Back-to-back long occasions, with a stall on antenna 0 of the first
    // whose end places antenna 1's load from 12 us before to 2 us after the
    // second's first word. The next pair starts 80 us after the second
    // window, when its load has long finished, and each pair is judged once
    // the next has been driven.
    task automatic interlock_sweep();
        int          deltas [SWEEP_POINTS] = '{-12000, -6000, -4000, -2000, 0, 2000};
        int          drain_ns = (case_n - 17) * BIN_PERIOD_NS;
        int          lead;
        logic [31:0] status;
        open_class = MAY_EXACT;
        foreach (deltas[v]) begin
            lead = int'((drain_ns - deltas[v]) / SMP_PERIOD_NS);
            fork
                begin
                    replay(0);
                    wait_us(90);
                    replay(1);
                end
                begin
                    wait (occ_open && occ_file == 0);
                    sweep_first[v] = occ_current;
                    wait (mon_open && mon_occ == sweep_first[v] && mon_ant == 0 && mon_index >= 1);
                    ready_mode = 2;
                    wait_sample(first_word_sample(1) - lead);
                    ready_mode = 0;
                    sweep_stall_end[v] = $realtime;
                    wait_sample(first_word_sample(1));
                    sweep_word_time[v] = $realtime;
                end
            join
            if (v > 0)
                interlock_check(v - 1, deltas[v - 1]);
            sweep_second[v] = slot_of_file(1);
            read_status(status);
            sweep_cap[v] = status[ST_CAP_OVERRUN];
            if (status[ST_SMP_OVERRUN])
                error("SMP_OVERRUN set in the interlock sweep");
            apb_write_check(ADDR_STATUS, 32'h3);
            if (v < SWEEP_POINTS - 1)
                wait_us(80);
        end
        wait_idle(600);
        interlock_check(SWEEP_POINTS - 1, deltas[SWEEP_POINTS - 1]);
    endtask

    // Load against repetition sums

    // Interleaved antenna 1 sample whose arrival gives the first Farrow
    // output of repetition 1 of occasion k
    function automatic int second_rep_sample(int k);
        return open_index[k] + 1 + 2 * (case_start_offset + 2 * case_cic_ratio * (case_cp_len + case_rep_len + 2));
    endfunction

    // Pairs of back-to-back short occasions with two repetitions. A stall on
    // antenna 0 of the first places antenna 1's load inside repetition 1 of
    // the second, whose summation reads use port 1 of the same capture bank
    // as the load's first read. Each pair is judged once it has left.
    task automatic test_b2b_reps();
        int  deltas [6] = '{1000, 1400, 1800, 12000, 22000, 31000};
        int  drain_ns;
        int  lead;
        int  first_slot;
        real load_ns;
        real load_start;
        real stall_start;
        real stall_end;
        real first_time;
        real last_time;
        start_case("b2b_reps");
        drain_ns = (case_n - 17) * BIN_PERIOD_NS;
        load_ns  = case_n / 2 * core_period;
        foreach (deltas[v]) begin
            lead = int'((drain_ns - deltas[v]) / SMP_PERIOD_NS);
            fork
                replay_span(0, 1);
                begin
                    wait (occ_open && occ_file == 0);
                    first_slot = occ_current;
                    wait (mon_open && mon_occ == first_slot && mon_ant == 0 && mon_index >= 1);
                    ready_mode  = 2;
                    stall_start = $realtime;
                    wait_sample(second_rep_sample(1) - lead);
                    ready_mode = 0;
                    stall_end  = $realtime;
                end
                begin
                    wait (occ_open && occ_file == 0);
                    wait_sample(second_rep_sample(1));
                    first_time = $realtime;
                    wait_sample(last_sample[1]);
                    last_time = $realtime;
                end
            join
            wait_idle(600);

            load_start = slot_done_time[first_slot][0] - 16.0 * BIN_PERIOD_NS;
            note($sformatf("repetition sums %0d ns: stall %0.3f us, load start %0.3f us into repetition 1 of %0.3f us",
                           deltas[v], (stall_end - stall_start) / 1000.0, (load_start - first_time) / 1000.0,
                           (last_time - first_time) / 1000.0));
            if (load_start < first_time || load_start + load_ns > last_time)
                error($sformatf("repetition sums %0d ns: antenna 1's load missed repetition 1 of the next occasion",
                                deltas[v]));
        end
        expect_overruns(1'b0, 1'b0, "b2b_reps");
    endtask

    // Format changes with an occasion in the core

    // Until count bins of block (d, a) have left, or all of it, as seen at
    // the falling fh_clk edge after the bin
    task automatic wait_block(int d, int a, int count, int limit_us, output bit seen);
        real limit = $realtime + limit_us * 1000.0;
        seen = 1'b0;
        while (!seen && $realtime < limit) begin
            @(negedge fh_clk);
            seen = slot_state[d][a] == COMPLETE || (mon_open && mon_occ == d && mon_ant == a && mon_index >= count);
        end
        if (!seen)
            error($sformatf("occasion %0d antenna %0d: %0d bins not out within %0d us", d, a, count, limit_us));
    endtask

    // The firmware sequence of a format change, without a wait for BUSY.
    // The case files write FORMAT first and CTRL last, so FORMAT reaches the
    // core four pclk edges after the setup cycle of the disable starts.
    // Blocks of occasion d that have not left whole are not specified from
    // then on.
    task automatic change_format(int d, string name);
        logic [12:0] addr;
        ctrl_value &= ~CTRL_ENABLE;
        apb_write_check(ADDR_CTRL, ctrl_value);
        enable_seen = 1'b0;
        for (int a = 0; a < 2; a++)
            raise_class(d, a, UNSPECIFIED);
        if (mon_open && mon_occ == d)
            mon_base = -1;
        load_case(name);

        for (int p = 0; p < 127 && cfg_mem[2 * p] != 32'hFFFF_FFFF; p++) begin
            addr = cfg_mem[2 * p][12:0];
            if (addr == ADDR_CTRL) begin
                program_kernel();
                ctrl_value = cfg_mem[2 * p + 1];
            end
            apb_write_check(addr, cfg_mem[2 * p + 1]);
        end
        wait_status_clear(ST_SMP_PENDING, 200, "SMP_PENDING");
        enable_seen = 1'b1;
    endtask

    // Each change is timed from an event of the occasion in the core: bin
    // count of antenna 0 on the east port, or its last window sample where
    // count is 0. The occasion that follows in the new format is checked
    // up to the next change, and the last one whole.
    task automatic test_format_changes();
        // The changes, in order: long to short 40 us after the last window
        // sample, in antenna 0's forward transform, and short to long 410 ns
        // after antenna 0's last bin. FORMAT then reaches the core 592 or
        // 612 ns after that bin, between the last request (555 ns) and the
        // last word (627 ns) of antenna 1's load, a window of six core
        // cycles. Long to short follows 1.8 us after antenna 0's last bin,
        // in antenna 1's load, and short to long at antenna 0's 20th bin, in
        // its readout.
        string names  [4] = '{"short30k", "long5k", "short15k", "long5k"};
        int    counts [4] = '{0, 139, 839, 20};
        real   delays [4] = '{40000.0, 410.0, 1800.0, 0.0};
        int    d;
        bit    ok;
        start_case("long5k");
        replay(0);
        d  = slot_of_file(0);
        ok = d >= 0;

        for (int point = 0; point < 4 && ok; point++) begin
            if (counts[point] == 0)
                #(slot_last_time[d] + delays[point] - $realtime);
            else begin
                wait_block(d, 0, counts[point], 400, ok);
                if (!ok)
                    break;
                #(delays[point]);
            end
            change_format(d, names[point]);

            // Bounded, as a format change must not leave the core busy
            wait_status_clear(ST_BUSY, 5000, "BUSY after a format change");
            replay(0);
            d  = slot_of_file(0);
            ok = d >= 0;
            if (!ok)
                error($sformatf("the occasion of %s did not open after the format change", names[point]));
        end

        wait_idle(800);
        expect_overruns(1'b0, 1'b0, "format changes");
    endtask

    // Each reset alone in mid-traffic, then each at its minimum from a random start
    task automatic test_resets();
        int offset_ns;
        start_case("short30k");
        replay(0);
        wait_idle(400);

        note("chip reset in mid-window");
        fork
            replay(0);
            begin
                wait_sample(window_middle(0));
                chip_reset(RESET_MIN_NS);
            end
        join
        wait_idle(400);
        replay(0);
        wait_idle(400);

        note("core reset in mid-window");
        fork
            replay(0);
            begin
                wait_sample(window_middle(0));
                core_reset_pulse();
            end
        join
        wait_idle(400);
        replay(0);
        wait_idle(400);

        note("fronthaul reset in antenna 0");
        fork
            replay(0);
            begin
                wait_bins(0, 40);
                fh_reset_pulse();
            end
        join
        wait_idle(400);
        expect_overruns(1'b0, 1'b0, "single resets");

        for (int kind = 0; kind < 5; kind++) begin
            offset_ns = 500 + $urandom % 90000;
            note($sformatf("reset kind %0d at %0d ns into the occasion", kind, offset_ns));
            fork
                replay(0);
                begin
                    #(offset_ns * 1.0);
                    case (kind)
                        0: chip_reset(RESET_MIN_NS);
                        1: core_reset_pulse();
                        2: fh_reset_pulse();
                        3: both_reset_pulse();
                        default: begin
                            apb_write_check(ADDR_CTRL, ctrl_value | CTRL_CORE_RESET | CTRL_FH_RESET);
                            touch_inflight(MAY_EXACT);
                            fh_reset_touch();
                            #(($urandom % 100) * 1.0);
                            chip_reset(RESET_MIN_NS);
                        end
                    endcase
                end
            join
            wait_us(120);
            wait_idle(400);
            replay(0);
            wait_idle(400);
        end
        expect_overruns(1'b0, 1'b0, "minimum resets");
    endtask

    // Resets across the transfers of the sample to core FIFO
    task automatic test_sweep_smp();
        start_case("short30k");
        for (int point = 0; point < 10; point++) begin
            fork
                replay(0);
                begin
                    wait_sample(window_middle(0));
                    if (point < 7) begin
                        #(point * 7.0 + 0.5);
                        chip_reset(RESET_MIN_NS);
                    end else begin
                        repeat (point - 7) @(posedge pclk);
                        core_reset_pulse();
                    end
                end
            join
            wait_idle(400);
            replay(0);
            wait_idle(400);
        end
        expect_overruns(1'b0, 1'b0, "sample FIFO sweep");
    endtask

    // Resets across the transfers of the core to fronthaul FIFO
    task automatic test_sweep_fh();
        start_case("short30k");
        for (int point = 0; point < 12; point++) begin
            fork
                replay(0);
                begin
                    wait_bins(0, 20);
                    if (point < 4) begin
                        repeat (point) @(posedge pclk);
                        fh_reset_pulse();
                    end else if (point < 7) begin
                        repeat (point - 4) @(posedge pclk);
                        core_reset_pulse();
                    end else begin
                        #((point - 7) * 7.0 + 0.5);
                        chip_reset(RESET_MIN_NS);
                    end
                end
            join
            wait_idle(400);
            if (point >= 4) begin
                replay(0);
                wait_idle(400);
            end
        end
        expect_overruns(1'b0, 1'b0, "fronthaul FIFO sweep");
    endtask

    // Kernel window and registers during and just after each reset
    task automatic kernel_check(int word, bit refusal_allowed, string where);
        logic [31:0] rdata;
        logic        slverr;
        int          cycles;
        apb_access(1'b0, ADDR_KERNEL + 13'(4 * word), 32'h0, rdata, slverr, cycles);
        if (slverr === 1'b1) begin
            if (!refusal_allowed)
                error($sformatf("%s: kernel read refused", where));
            else if (rdata !== 32'h0 || cycles != 1)
                error($sformatf("%s: refused kernel read gave %08x after %0d cycles", where, rdata, cycles));
        end else if (rdata !== kern_mem[word])
            error($sformatf("%s: kernel word %0d reads %08x, expected %08x", where, word, rdata, kern_mem[word]));
    endtask

    task automatic kernel_refused(int word, string where);
        logic [31:0] rdata;
        logic        slverr;
        int          cycles;
        apb_access(1'b0, ADDR_KERNEL + 13'(4 * word), 32'h0, rdata, slverr, cycles);
        if (slverr !== 1'b1 || rdata !== 32'h0 || cycles != 1)
            error($sformatf("%s: kernel read gave slverr %0d data %08x after %0d cycles",
                            where, slverr, rdata, cycles));
        apb_access(1'b1, ADDR_KERNEL + 13'(4 * word), ~kern_mem[word], rdata, slverr, cycles);
        if (slverr !== 1'b1 || cycles != 1)
            error($sformatf("%s: kernel write gave slverr %0d after %0d cycles", where, slverr, cycles));
    endtask

    task automatic register_check(string where);
        logic [31:0] rdata;
        logic        slverr;
        int          cycles;
        apb_access(1'b0, ADDR_ID, 32'h0, rdata, slverr, cycles);
        if (slverr !== 1'b0 || rdata !== ID_VALUE || cycles != 1)
            error($sformatf("%s: ID reads %08x, slverr %0d, %0d cycles", where, rdata, slverr, cycles));
        if (ctrl_value & CTRL_ENABLE) begin
            apb_access(1'b1, ADDR_SCALE, 32'h0, rdata, slverr, cycles);
            if (slverr !== 1'b1 || cycles != 1)
                error($sformatf("%s: configuration write while enabled gave slverr %0d", where, slverr));
        end
    endtask

    // Kernel byte strobes: the word is inverted whole, then one lane at a
    // time, then with no lane, and is restored at the end
    task automatic kernel_strobes(int word);
        logic [3:0]  strobes [7] = '{4'hF, 4'h1, 4'h2, 4'h4, 4'h8, 4'h0, 4'hF};
        logic [12:0] addr = ADDR_KERNEL + 13'(4 * word);
        logic [31:0] stored = kern_mem[word];
        logic [31:0] wdata;
        logic [31:0] expected;
        logic [31:0] rdata;
        logic        slverr;
        int          cycles;
        for (int step = 0; step < 7; step++) begin
            wdata = (step == 6) ? kern_mem[word] : ~stored;
            apb_access(1'b1, addr, wdata, rdata, slverr, cycles, strobes[step]);
            if (slverr !== 1'b0)
                error($sformatf("kernel word %0d write with strobe %b refused", word, strobes[step]));
            for (int b = 0; b < 4; b++)
                expected[8 * b +: 8] = strobes[step][b] ? wdata[8 * b +: 8] : stored[8 * b +: 8];
            apb_access(1'b0, addr, 32'h0, rdata, slverr, cycles);
            if (slverr !== 1'b0 || rdata !== expected)
                error($sformatf("kernel word %0d reads %08x after strobe %b, expected %08x",
                                word, rdata, strobes[step], expected));
            stored = expected;
        end
    endtask

    // Unmapped words are refused and leave the configuration as it was
    task automatic unmapped_check();
        logic [12:0] addresses [6] = '{13'h00C, 13'h030, 13'h034, 13'h100, 13'h800, 13'hFFC};
        logic [31:0] saved [8];
        logic [31:0] rdata;
        logic        slverr;
        int          cycles;
        for (int r = 0; r < 8; r++)
            apb_read(ADDR_FORMAT + 13'(4 * r), saved[r]);
        foreach (addresses[a]) begin
            apb_access(1'b0, addresses[a], 32'h0, rdata, slverr, cycles);
            if (slverr !== 1'b1 || rdata !== 32'h0 || cycles != 1)
                error($sformatf("read of unmapped %03x gave %08x, slverr %0d, %0d cycles",
                                addresses[a], rdata, slverr, cycles));
            apb_access(1'b1, addresses[a], 32'hFFFF_FFFF, rdata, slverr, cycles);
            if (slverr !== 1'b1 || cycles != 1)
                error($sformatf("write of unmapped %03x gave slverr %0d, %0d cycles",
                                addresses[a], slverr, cycles));
        end
        for (int r = 0; r < 8; r++) begin
            apb_read(ADDR_FORMAT + 13'(4 * r), rdata);
            if (rdata !== saved[r])
                error($sformatf("register %03x changed from %08x to %08x by unmapped writes",
                                ADDR_FORMAT + 13'(4 * r), saved[r], rdata));
        end
    endtask

    task automatic test_apb();
        start_case("short30k");
        kernel_check(5, 1'b0, "idle");
        register_check("idle");

        // Words 2 to 5 cover both banks at two bank addresses
        note("kernel byte strobes");
        for (int word = 2; word < 6; word++)
            kernel_strobes(word);

        // ENABLE is cleared first, because the lock would refuse the writes anyway
        note("unmapped addresses");
        apb_write_check(ADDR_CTRL, 32'h0);
        wait_status_clear(ST_SMP_PENDING, 200, "SMP_PENDING");
        unmapped_check();
        apb_write_check(ADDR_CTRL, ctrl_value);
        wait_status_clear(ST_SMP_PENDING, 200, "SMP_PENDING");

        note("core reset");
        fork
            replay(0);
            begin
                wait_sample(window_middle(0));
                core_reset_on();
                status_bit(ST_CORE_IN_RESET, 1'b1, "core reset");
                kernel_refused(7, "core reset");
                register_check("core reset");
                soft_reset_off();
                kernel_check(7, 1'b1, "core release");
                register_check("core release");
                wait_status_clear(ST_CORE_IN_RESET, 200, "CORE_IN_RESET");
                kernel_check(7, 1'b0, "after core release");
                apb_write_check(ADDR_KERNEL + 13'(4 * 7), kern_mem[7]);
            end
        join
        wait_idle(400);
        replay(0);
        wait_idle(400);

        note("fronthaul reset");
        fork
            replay(0);
            begin
                wait_bins(0, 30);
                fh_reset_on();
                status_bit(ST_FH_IN_RESET, 1'b1, "fronthaul reset");
                kernel_check(9, 1'b0, "fronthaul reset");
                register_check("fronthaul reset");
                soft_reset_off();
                kernel_check(9, 1'b0, "fronthaul release");
                register_check("fronthaul release");
                wait_status_clear(ST_FH_IN_RESET, 200, "FH_IN_RESET");
            end
        join
        wait_idle(400);
        replay(0);
        wait_idle(400);

        // The register domain takes no access before the third pclk edge after
        // rst_n rises, so the first access has its setup cycle end on that edge.
        note("chip reset");
        fork
            replay(0);
            begin
                wait_sample(window_middle(0));
                chip_reset_pulse(RESET_MIN_NS);
                repeat (2) @(posedge pclk);
                #1.0;
                apb_last_end = $realtime;
                kernel_check(11, 1'b1, "chip release");
                register_check("chip release");
                wait_status_clear(ST_CORE_IN_RESET, 200, "CORE_IN_RESET");
                kernel_check(11, 1'b0, "after chip release");
                program_registers();
            end
        join
        wait_idle(400);
        replay(0);
        wait_idle(400);
        expect_overruns(1'b0, 1'b0, "apb");
    endtask

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    // No port shows the gated core clock, so the gate is judged by how many
    // core_clk pulses a kernel read needs while core_clk is otherwise stopped.
    // A closed gate costs exactly three more pulses than an open one, taken
    // by the two synchronizer flops and the enable register.
    localparam int GATE_OPENING = 3;
    localparam int STEP_LIMIT   = 40;

    task automatic stepped_kernel_read(int word, output int steps);
        logic [31:0] rdata;
        logic        slverr;
        int          cycles;
        bit          done = 1'b0;
        core_run = 1'b0;
        #(core_period);
        steps = 0;
        fork
            begin
                apb_access(1'b0, ADDR_KERNEL + 13'(4 * word), 32'h0, rdata, slverr, cycles);
                done = 1'b1;
            end
            begin
                wait (apb_sel && apb_enable);
                while (!done && steps < STEP_LIMIT) begin
                    core_steps = 1;
                    wait (core_steps == 0);
                    steps++;
                    repeat (6) @(posedge pclk);
                end
                if (!done) begin
                    error($sformatf("kernel read not done after %0d core_clk pulses", steps));
                    core_run = 1'b1;
                end
            end
        join
        if (slverr !== 1'b0 || rdata !== kern_mem[word])
            error($sformatf("stepped kernel read of word %0d gave %08x, slverr %0d", word, rdata, slverr));
    endtask

    task automatic gate_steps(int word, int expected, string where);
        int    steps;
        string state;
        stepped_kernel_read(word, steps);
        note($sformatf("%s: kernel read after %0d core_clk pulses", where, steps));
        state = steps < expected ? "open" : "closed";
        if (steps != expected)
            error($sformatf("%s: kernel read took %0d core_clk pulses, expected %0d (gate %s)",
                            where, steps, expected, state));
    endtask

    // Open, then idle, then kept open by the core side of the fronthaul FIFO alone
    task automatic gate_check();
        int open_steps;

        // A held fronthaul reset requests the clock from both sides of the FIFO
        note("core clock gate");
        apb_write_check(ADDR_CTRL, ctrl_value | CTRL_FH_RESET);
        wait_us(1);
        stepped_kernel_read(5, open_steps);
        note($sformatf("open gate: kernel read after %0d core_clk pulses", open_steps));
        core_run = 1'b1;
        soft_reset_off();
        wait_status_clear(ST_FH_IN_RESET, 200, "FH_IN_RESET");
        wait_us(1);

        gate_steps(5, open_steps + GATE_OPENING, "idle");

        // kern_wait has fallen, so at most three more pulses pass the gate
        core_steps = GATE_OPENING;
        wait (core_steps == 0);
        repeat (2) @(posedge pclk);
        gate_steps(6, open_steps + GATE_OPENING, "three pulses after the kernel read");
        core_run = 1'b1;
        wait_us(1);

        // With fh_clk stopped the fronthaul side never answers the core
        // reset handshake, so only the core side of the FIFO requests the clock.
        fh_run = 1'b0;
        apb_write_check(ADDR_CTRL, ctrl_value | CTRL_CORE_RESET);
        soft_reset_off();
        wait_status_clear(ST_CORE_IN_RESET, 200, "CORE_IN_RESET");
        wait_us(1);
        gate_steps(7, open_steps, "fronthaul FIFO closed on the core side");
        core_run = 1'b1;
        fh_run   = 1'b1;
        wait_us(1);

        gate_steps(5, open_steps + GATE_OPENING, "idle after the handshake");
        core_run = 1'b1;
        wait_us(1);
    endtask

    // Clocks stopped and domains reset in mid-stream, then clean occasions
    task automatic test_stop();
        longint restart_cycle;
        int     d;
        start_case("short30k");
        replay(0);
        wait_idle(400);
        gate_check();

        note("core clock stopped for 10 us");
        fork
            replay(0);
            begin
                wait_sample(window_middle(0));
                core_run = 1'b0;
                touch_input(ABSENT);
                wait_us(10);
                core_run = 1'b1;
            end
        join
        wait_idle(400, 1'b0);
        expect_overruns(1'b1, 1'b0, "core clock stop");
        replay(0);
        wait_idle(400);
        expect_overruns(1'b0, 1'b0, "after core clock stop");

        note("sample clock stopped for 10 us, samples lost");
        fork
            replay(0);
            begin
                wait_sample(window_middle(0));
                smp_run = 1'b0;
                touch_input(MAY_ANY);
                skip_request = 614;
                wait_us(10);
                smp_run = 1'b1;
            end
        join
        wait_us(150);
        replay(0);
        wait_idle(400);

        note("both clocks stopped, core and fronthaul reset");
        fork
            replay(0);
            begin
                wait_sample(window_middle(0) - 200);
                core_run = 1'b0;
                touch_input(ABSENT);
                wait_us(5);
                core_run = 1'b1;
                wait_us(2);
                smp_run = 1'b0;
                skip_request = 100;
                wait_us(5);
                smp_run = 1'b1;
                core_reset_pulse();
                fh_reset_pulse();
            end
        join
        restart_cycle = core_cycles;
        wait_us(20);
        replay(0);
        d = slot_of_file(0);
        wait_idle(600);
        if (d >= 0 && slot_state[d][1] == COMPLETE) begin
            $display("FIGURE stop_recovery_cycles %0d", slot_done_cycle[d][1] - restart_cycle);
            if (slot_done_cycle[d][1] - restart_cycle > 50000)
                error("first clean occasion later than 50,000 core cycles after the restart");
        end
        replay(0);
        wait_idle(400);
        expect_overruns(1'b1, 1'b0, "after clock stops and resets");

        // The sample domain must take rst_n with its clock stopped, so
        // SMP_PENDING reads 0 before smp_clk returns.
        note("sample clock stopped, chip reset");
        fork
            replay(0);
            begin
                wait_sample(window_middle(0));
                smp_run = 1'b0;
                touch_input(MAY_ANY);
                skip_request = 100;
                wait_us(1);
                chip_reset_pulse(RESET_MIN_NS);
                repeat (3) @(posedge pclk);
                wait_status_clear(ST_CORE_IN_RESET, 200, "CORE_IN_RESET");
                wait_status_clear(ST_FH_IN_RESET, 200, "FH_IN_RESET");
                repeat (4) @(posedge pclk);
                status_bit(ST_SMP_PENDING, 1'b0, "chip reset with smp_clk stopped");
                status_bit(ST_SMP_OVERRUN, 1'b0, "chip reset with smp_clk stopped");
                status_bit(ST_CAP_OVERRUN, 1'b0, "chip reset with smp_clk stopped");
                smp_run = 1'b1;
                program_registers();
            end
        join
        wait_idle(400);
        replay(0);
        wait_idle(400);
        expect_overruns(1'b0, 1'b0, "after chip reset with smp_clk stopped");

        // The disable must still reach the sample domain when the clock
        // returns, so the open occasion is abandoned and gives no bins. Its
        // partial capture keeps BUSY set until the next first word.
        note("sample clock stopped, ENABLE cleared and set again");
        fork
            replay(0);
            begin
                wait_sample(window_middle(0));
                smp_run = 1'b0;
                wait_us(1);
                enable_cycle_stopped();
                touch_input(ABSENT);
                occ_open = 1'b0;
                wait_us(2);
                smp_run = 1'b1;
                wait_status_clear(ST_SMP_PENDING, 200, "SMP_PENDING");
            end
        join
        wait_idle(400, 1'b0);
        replay(0);
        wait_idle(400);
        expect_overruns(1'b0, 1'b0, "after ENABLE change with smp_clk stopped");
    endtask

    // ENABLE change with smp_clk stopped
    task automatic stopped_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                                  output logic [31:0] rdata, input string where);
        logic slverr;
        int   cycles;
        apb_access(write, addr, wdata, rdata, slverr, cycles);
        if (slverr !== 1'b0 || cycles != 1)
            error($sformatf("%s: access to %03x gave slverr %0d after %0d cycles with smp_clk stopped",
                            where, addr, slverr, cycles));
    endtask

    task automatic stopped_pending(bit enable, string where);
        logic [31:0] rdata;
        stopped_access(1'b0, ADDR_CTRL, 32'h0, rdata, where);
        if (rdata[0] !== enable)
            error($sformatf("%s: CTRL.ENABLE reads %0d, written %0d", where, rdata[0], enable));
        stopped_access(1'b0, ADDR_STATUS, 32'h0, rdata, where);
        if (rdata[ST_SMP_PENDING] !== 1'b1)
            error($sformatf("%s: SMP_PENDING reads %0d with smp_clk stopped", where, rdata[ST_SMP_PENDING]));
    endtask

    task automatic enable_cycle_stopped();
        logic [12:0] addr;
        logic [31:0] rdata;
        stopped_access(1'b1, ADDR_CTRL, ctrl_value & ~CTRL_ENABLE, rdata, "ENABLE cleared");
        stopped_pending(1'b0, "ENABLE cleared");

        for (int p = 0; p < 127 && cfg_mem[2 * p] != 32'hFFFF_FFFF; p++) begin
            addr = cfg_mem[2 * p][12:0];
            if (addr == ADDR_CTRL)
                continue;
            stopped_access(1'b1, addr, cfg_mem[2 * p + 1], rdata, "configuration write");
            stopped_access(1'b0, addr, 32'h0, rdata, "configuration read");
            if (rdata !== cfg_mem[2 * p + 1])
                error($sformatf("register %03x reads %08x after writing %08x with smp_clk stopped",
                                addr, rdata, cfg_mem[2 * p + 1]));
        end
        stopped_pending(1'b0, "configuration rewritten");

        stopped_access(1'b1, ADDR_CTRL, ctrl_value, rdata, "ENABLE set");
        stopped_pending(1'b1, "ENABLE set");
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    string test_name = "workload";
    int    seed      = 1;
    int    limit_us  = 8000;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int d = 0; d < 8; d++) begin
            slot_used[d] = 1'b0;
            for (int a = 0; a < 2; a++) begin
                slot_class[d][a] = MUST;
                slot_state[d][a] = NONE;
            end
        end

        fork
            begin
                #(limit_us * 1000.0);
                $display("watchdog: %s still running after %0d us", test_name, limit_us);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        note($sformatf("test %s, core clock %0.3f ns", test_name, core_period));
        case (test_name)
            "workload":  test_workload();
            "short":     test_short();
            "tones": begin
                run_case("tone839", 0, 1500);
                run_case("tone139", 0, 400);
            end
            "random": begin
                run_case("random839", 10, 1500);
                run_case("random139", 10, 400);
            end
            "formats": begin
                run_case("long1k25", 0, 1500);
                run_case("short15k", 5, 400);
                run_case("reps12", 0, 400);
                run_case("saturation139", 0, 400);
                test_format_changes();
            end
            "b2b_short":   test_b2b_short();
            "b2b_reps":    test_b2b_reps();
            "stall":       test_stall();
            "resets": begin
                test_resets();
                test_sweep_smp();
                test_sweep_fh();
            end
            "sweep_smp":   test_sweep_smp();
            "sweep_fh":    test_sweep_fh();
            "apb":         test_apb();
            "stop":        test_stop();
            "engine_gap": begin
                run_case("gap839", 0, 1500);
                run_case("gap139", 0, 400);
            end
            default:       error($sformatf("unknown test %s", test_name));
        endcase

        note($sformatf("%0d bins checked, %0d core cycles", bins_total, core_cycles));
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
