// ----------------------------------------------------------------------------
// eboli_prach.v  PRACH receive front end, top level
// ----------------------------------------------------------------------------

module eboli_prach (
    input  wire        core_clk,
    input  wire        rst_n,

    input  wire        smp_clk,
    input  wire [31:0] iq_data,
    input  wire        iq_ant,
    input  wire        iq_valid,
    input  wire        iq_slot,

    input  wire        fh_clk,
    output wire [31:0] bin_data,
    output wire [11:0] bin_tag,
    output wire        bin_valid,
    input  wire        bin_ready,

    input  wire        pclk,
    input  wire [12:0] apb_addr,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [31:0] apb_wdata,
    input  wire [3:0]  apb_strb,
    input  wire [2:0]  apb_prot,
    output wire [31:0] apb_rdata,
    output wire        apb_ready,
    output wire        apb_slverr,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

// ----------------------------------------------------------------------------
// Scan ports
// ----------------------------------------------------------------------------

// The chains are stitched after placement. Until then the outputs are
// tied low so that the RTL, the netlist and the abstract have one port list.
assign scan_out = 16'd0;

wire unused_inputs = ^{scan_in, apb_prot};

// ----------------------------------------------------------------------------
// Nets
// ----------------------------------------------------------------------------

// clocks and resets
wire        core_gclk;
wire        p_rst_n;
wire        smp_rst_n;
wire        fh_rst_n;
wire        cap_rst_n;
wire        eng_rst_n;
wire        out_rst_n;
wire        core_up_pclk;
wire        fh_up_pclk;
wire        core_soft_reset;
wire        fh_soft_reset;

// configuration
wire        cfg_enable;
wire        cfg_short;
wire [1:0]  cfg_cic_log2;
wire [3:0]  cfg_reps_m1;
wire [23:0] cfg_phase_step;
wire [23:0] cfg_step;
wire [15:0] cfg_start_offset;
wire [11:0] cfg_cp_len;
wire [11:0] cfg_rep_len;
wire [19:0] cfg_slot_len;
wire [1:0]  cfg_out_shift;
wire [5:0]  cfg_kshift;

// status and events
wire        smp_overrun_toggle;
wire        cap_overrun_toggle;
wire        smp_enable_echo;
wire        core_busy;
wire        core_clk_req;

// kernel window
wire        kern_req_toggle;
wire        kern_wait;
wire        kern_write;
wire [9:0]  kern_addr;
wire [31:0] kern_wdata;
wire [3:0]  kern_strb;
wire        kern_ack_toggle;
wire [31:0] kern_rdata;
wire        kern_pending;

// FIFO handshakes
wire        smp_link_busy;
wire        cap_link_busy;
wire        out_link_busy;
wire        fh_link_busy;
wire        core_link_busy = cap_link_busy | out_link_busy;

// sample chain
wire               rot_valid;
wire               rot_ant;
wire               rot_origin;
wire [2:0]         rot_occ;
wire               rot_open;
wire signed [17:0] rot_i;
wire signed [17:0] rot_q;
wire               cic_valid;
wire               cic_ant;
wire               cic_restart;
wire [2:0]         cic_origin_occ;
wire [2:0]         cic_occ;
wire               cic_open;
wire signed [17:0] cic_i;
wire signed [17:0] cic_q;
wire               fir_valid;
wire               fir_ant;
wire               fir_restart;
wire [2:0]         fir_origin_occ;
wire [2:0]         fir_occ;
wire               fir_open;
wire signed [17:0] fir_i;
wire signed [17:0] fir_q;
wire               smp_word_valid;
wire [40:0]        smp_word;
wire               smp_fifo_full;
wire               smp_fifo_closed;

// capture, load and sequencing
wire        cap_fifo_valid;
wire [40:0] cap_fifo_data;
wire        cap_fifo_pop;
wire        load_req;
wire        load_ant;
wire [1:0]  load_region;
wire [9:0]  load_entry0;
wire [9:0]  load_entry1;
wire        load_issue;
wire        load_data_valid;
wire [31:0] load_data0;
wire [31:0] load_data1;
wire        load_done;
wire        queue_valid;
wire        queue_short;
wire [1:0]  queue_region;
wire [2:0]  queue_occ;
wire        queue_pop;
wire        job_short;
wire        capture_busy;
wire        permute_start;
wire        permute_ant;
wire [1:0]  permute_region;

// engine and readout
wire        eng_start;
wire        eng_done;
wire [5:0]  eng_exponent;
wire        ld_start;
wire        ld_valid;
wire [10:0] ld_idx0;
wire [31:0] ld_data0;
wire [10:0] ld_idx1;
wire [31:0] ld_data1;
wire [31:0] ld_x0;
wire [25:0] ld_dc_i;
wire [25:0] ld_dc_q;
wire        ou_start;
wire        ou_ant;
wire [2:0]  ou_occ;
wire        ou_done;
wire        ou_rd_req;
wire [10:0] ou_rd_idx;
wire [31:0] ou_rd_data;
wire        ou_rd_data_valid;
wire        ou_fifo_push;
wire [43:0] ou_fifo_data;
wire        ou_fifo_full;
wire        ou_fifo_closed;

// fronthaul stage
wire        fh_fifo_valid;
wire [43:0] fh_fifo_data;
wire        fh_fifo_pop;

// memory pins
wire        cap_a0_0_p0_csb;
wire        cap_a0_0_p0_web;
wire [3:0]  cap_a0_0_p0_wmask;
wire [8:0]  cap_a0_0_p0_addr;
wire [31:0] cap_a0_0_p0_din;
wire [31:0] cap_a0_0_p0_dout;
wire        cap_a0_0_p1_csb;
wire [8:0]  cap_a0_0_p1_addr;
wire [31:0] cap_a0_0_p1_dout;

wire        cap_a0_1_p0_csb;
wire        cap_a0_1_p0_web;
wire [3:0]  cap_a0_1_p0_wmask;
wire [8:0]  cap_a0_1_p0_addr;
wire [31:0] cap_a0_1_p0_din;
wire [31:0] cap_a0_1_p0_dout;
wire        cap_a0_1_p1_csb;
wire [8:0]  cap_a0_1_p1_addr;
wire [31:0] cap_a0_1_p1_dout;

wire        cap_a1_0_p0_csb;
wire        cap_a1_0_p0_web;
wire [3:0]  cap_a1_0_p0_wmask;
wire [8:0]  cap_a1_0_p0_addr;
wire [31:0] cap_a1_0_p0_din;
wire [31:0] cap_a1_0_p0_dout;
wire        cap_a1_0_p1_csb;
wire [8:0]  cap_a1_0_p1_addr;
wire [31:0] cap_a1_0_p1_dout;

wire        cap_a1_1_p0_csb;
wire        cap_a1_1_p0_web;
wire [3:0]  cap_a1_1_p0_wmask;
wire [8:0]  cap_a1_1_p0_addr;
wire [31:0] cap_a1_1_p0_din;
wire [31:0] cap_a1_1_p0_dout;
wire        cap_a1_1_p1_csb;
wire [8:0]  cap_a1_1_p1_addr;
wire [31:0] cap_a1_1_p1_dout;

wire        work0_p0_csb;
wire        work0_p0_web;
wire [3:0]  work0_p0_wmask;
wire [8:0]  work0_p0_addr;
wire [31:0] work0_p0_din;
wire [31:0] work0_p0_dout_unused;
wire        work0_p1_csb;
wire [8:0]  work0_p1_addr;
wire [31:0] work0_p1_dout;

wire        work1_p0_csb;
wire        work1_p0_web;
wire [3:0]  work1_p0_wmask;
wire [8:0]  work1_p0_addr;
wire [31:0] work1_p0_din;
wire [31:0] work1_p0_dout_unused;
wire        work1_p1_csb;
wire [8:0]  work1_p1_addr;
wire [31:0] work1_p1_dout;

wire        work2_p0_csb;
wire        work2_p0_web;
wire [3:0]  work2_p0_wmask;
wire [8:0]  work2_p0_addr;
wire [31:0] work2_p0_din;
wire [31:0] work2_p0_dout_unused;
wire        work2_p1_csb;
wire [8:0]  work2_p1_addr;
wire [31:0] work2_p1_dout;

wire        work3_p0_csb;
wire        work3_p0_web;
wire [3:0]  work3_p0_wmask;
wire [8:0]  work3_p0_addr;
wire [31:0] work3_p0_din;
wire [31:0] work3_p0_dout_unused;
wire        work3_p1_csb;
wire [8:0]  work3_p1_addr;
wire [31:0] work3_p1_dout;

wire        kern0_p0_csb;
wire        kern0_p0_web;
wire [3:0]  kern0_p0_wmask;
wire [8:0]  kern0_p0_addr;
wire [31:0] kern0_p0_din;
wire [31:0] kern0_p0_dout;
wire        kern0_p1_csb;
wire [8:0]  kern0_p1_addr;
wire [31:0] kern0_p1_dout;

wire        kern1_p0_csb;
wire        kern1_p0_web;
wire [3:0]  kern1_p0_wmask;
wire [8:0]  kern1_p0_addr;
wire [31:0] kern1_p0_din;
wire [31:0] kern1_p0_dout;
wire        kern1_p1_csb;
wire [8:0]  kern1_p1_addr;
wire [31:0] kern1_p1_dout;

// ----------------------------------------------------------------------------
// Clocks and resets
// ----------------------------------------------------------------------------

clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .fh_clk          (fh_clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_soft_reset (core_soft_reset),
    .fh_soft_reset   (fh_soft_reset),
    .core_clk_req    (core_clk_req),
    .kern_wait       (kern_wait),
    .smp_link_busy   (smp_link_busy),
    .fh_link_busy    (fh_link_busy),
    .core_busy       (core_busy),
    .kern_pending    (kern_pending),
    .core_link_busy  (core_link_busy),
    .core_gclk       (core_gclk),
    .p_rst_n         (p_rst_n),
    .smp_rst_n       (smp_rst_n),
    .fh_rst_n        (fh_rst_n),
    .cap_rst_n       (cap_rst_n),
    .eng_rst_n       (eng_rst_n),
    .out_rst_n       (out_rst_n),
    .core_up_pclk    (core_up_pclk),
    .fh_up_pclk      (fh_up_pclk)
);

// ----------------------------------------------------------------------------
// Registers and kernel window
// ----------------------------------------------------------------------------

apb_regs u_apb_regs (
    .pclk               (pclk),
    .p_rst_n            (p_rst_n),
    .apb_addr           (apb_addr),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_wdata          (apb_wdata),
    .apb_strb           (apb_strb),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .cfg_enable         (cfg_enable),
    .cfg_short          (cfg_short),
    .cfg_cic_log2       (cfg_cic_log2),
    .cfg_reps_m1        (cfg_reps_m1),
    .cfg_phase_step     (cfg_phase_step),
    .cfg_step           (cfg_step),
    .cfg_start_offset   (cfg_start_offset),
    .cfg_cp_len         (cfg_cp_len),
    .cfg_rep_len        (cfg_rep_len),
    .cfg_slot_len       (cfg_slot_len),
    .cfg_out_shift      (cfg_out_shift),
    .cfg_kshift         (cfg_kshift),
    .core_soft_reset    (core_soft_reset),
    .fh_soft_reset      (fh_soft_reset),
    .core_up_pclk       (core_up_pclk),
    .fh_up_pclk         (fh_up_pclk),
    .smp_overrun_toggle (smp_overrun_toggle),
    .cap_overrun_toggle (cap_overrun_toggle),
    .smp_enable_echo    (smp_enable_echo),
    .core_busy          (core_busy),
    .kern_req_toggle    (kern_req_toggle),
    .kern_wait          (kern_wait),
    .kern_write         (kern_write),
    .kern_addr          (kern_addr),
    .kern_wdata         (kern_wdata),
    .kern_strb          (kern_strb),
    .kern_ack_toggle    (kern_ack_toggle),
    .kern_rdata         (kern_rdata)
);

kernel_port u_kernel_port (
    .clk             (core_gclk),
    .rst_n           (eng_rst_n),
    .kern_req_toggle (kern_req_toggle),
    .kern_write      (kern_write),
    .kern_addr       (kern_addr),
    .kern_wdata      (kern_wdata),
    .kern_strb       (kern_strb),
    .kern_ack_toggle (kern_ack_toggle),
    .kern_rdata      (kern_rdata),
    .kern_pending    (kern_pending),
    .kern0_p0_csb    (kern0_p0_csb),
    .kern0_p0_web    (kern0_p0_web),
    .kern0_p0_wmask  (kern0_p0_wmask),
    .kern0_p0_addr   (kern0_p0_addr),
    .kern0_p0_din    (kern0_p0_din),
    .kern1_p0_csb    (kern1_p0_csb),
    .kern1_p0_web    (kern1_p0_web),
    .kern1_p0_wmask  (kern1_p0_wmask),
    .kern1_p0_addr   (kern1_p0_addr),
    .kern1_p0_din    (kern1_p0_din),
    .kern0_p0_dout   (kern0_p0_dout),
    .kern1_p0_dout   (kern1_p0_dout)
);

// ----------------------------------------------------------------------------
// Sample chain
// ----------------------------------------------------------------------------

// The port lists of the sample chain follow the units as first written
// and are to be confirmed at integration.

iq_input u_iq_input (
    .smp_clk          (smp_clk),
    .smp_rst_n        (smp_rst_n),
    .iq_data          (iq_data),
    .iq_ant           (iq_ant),
    .iq_valid         (iq_valid),
    .iq_slot          (iq_slot),
    .cfg_enable       (cfg_enable),
    .cfg_short        (cfg_short),
    .cfg_cic_log2     (cfg_cic_log2),
    .cfg_reps_m1      (cfg_reps_m1),
    .cfg_phase_step   (cfg_phase_step),
    .cfg_step         (cfg_step),
    .cfg_start_offset (cfg_start_offset),
    .cfg_cp_len       (cfg_cp_len),
    .cfg_rep_len      (cfg_rep_len),
    .cfg_slot_len     (cfg_slot_len),
    .smp_enable_echo  (smp_enable_echo),
    .core_clk_req     (core_clk_req),
    .rot_valid        (rot_valid),
    .rot_ant          (rot_ant),
    .rot_origin       (rot_origin),
    .rot_occ          (rot_occ),
    .rot_open         (rot_open),
    .rot_i            (rot_i),
    .rot_q            (rot_q)
);

cic_decimator u_cic_decimator (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .cfg_cic_log2   (cfg_cic_log2),
    .in_valid       (rot_valid),
    .in_ant         (rot_ant),
    .in_origin      (rot_origin),
    .in_occ         (rot_occ),
    .in_open        (rot_open),
    .in_i           (rot_i),
    .in_q           (rot_q),
    .cic_valid      (cic_valid),
    .cic_ant        (cic_ant),
    .cic_restart    (cic_restart),
    .cic_origin_occ (cic_origin_occ),
    .cic_occ        (cic_occ),
    .cic_open       (cic_open),
    .cic_i          (cic_i),
    .cic_q          (cic_q)
);

comp_fir u_comp_fir (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .in_valid       (cic_valid),
    .in_ant         (cic_ant),
    .in_restart     (cic_restart),
    .in_origin_occ  (cic_origin_occ),
    .in_occ         (cic_occ),
    .in_open        (cic_open),
    .in_i           (cic_i),
    .in_q           (cic_q),
    .fir_valid      (fir_valid),
    .fir_ant        (fir_ant),
    .fir_restart    (fir_restart),
    .fir_origin_occ (fir_origin_occ),
    .fir_occ        (fir_occ),
    .fir_open       (fir_open),
    .fir_i          (fir_i),
    .fir_q          (fir_q)
);

farrow_resampler u_farrow_resampler (
    .smp_clk            (smp_clk),
    .smp_rst_n          (smp_rst_n),
    .cfg_short          (cfg_short),
    .cfg_reps_m1        (cfg_reps_m1),
    .cfg_step           (cfg_step),
    .cfg_cp_len         (cfg_cp_len),
    .cfg_rep_len        (cfg_rep_len),
    .cfg_out_shift      (cfg_out_shift),
    .in_valid           (fir_valid),
    .in_ant             (fir_ant),
    .in_restart         (fir_restart),
    .in_origin_occ      (fir_origin_occ),
    .in_occ             (fir_occ),
    .in_open            (fir_open),
    .in_i               (fir_i),
    .in_q               (fir_q),
    .smp_fifo_full      (smp_fifo_full),
    .smp_fifo_closed    (smp_fifo_closed),
    .smp_word_valid     (smp_word_valid),
    .smp_word           (smp_word),
    .smp_overrun_toggle (smp_overrun_toggle)
);

// ----------------------------------------------------------------------------
// Sample to core FIFO
// ----------------------------------------------------------------------------

async_fifo #(
    .WIDTH     (41),
    .ADDR_BITS (4)
) u_smp2core_fifo (
    .wr_clk       (smp_clk),
    .wr_rst_n     (smp_rst_n),
    .wr_en        (smp_word_valid),
    .wr_data      (smp_word),
    .wr_full      (smp_fifo_full),
    .wr_closed    (smp_fifo_closed),
    .wr_link_busy (smp_link_busy),
    .rd_clk       (core_gclk),
    .rd_rst_n     (cap_rst_n),
    .rd_en        (cap_fifo_pop),
    .rd_data      (cap_fifo_data),
    .rd_valid     (cap_fifo_valid),
    .rd_link_busy (cap_link_busy)
);

// ----------------------------------------------------------------------------
// Capture, load and sequencing
// ----------------------------------------------------------------------------

// The port lists of the core control units follow the units as first
// written and are to be confirmed at integration.

capture_unit u_capture_unit (
    .clk                (core_gclk),
    .rst_n              (cap_rst_n),
    .cfg_short          (cfg_short),
    .cfg_reps_m1        (cfg_reps_m1),
    .rd_valid           (cap_fifo_valid),
    .rd_data            (cap_fifo_data),
    .rd_en              (cap_fifo_pop),
    .load_req           (load_req),
    .load_ant           (load_ant),
    .load_region        (load_region),
    .load_entry0        (load_entry0),
    .load_entry1        (load_entry1),
    .load_issue         (load_issue),
    .load_data_valid    (load_data_valid),
    .load_data0         (load_data0),
    .load_data1         (load_data1),
    .load_done          (load_done),
    .job_short          (job_short),
    .queue_valid        (queue_valid),
    .queue_short        (queue_short),
    .queue_region       (queue_region),
    .queue_occ          (queue_occ),
    .queue_pop          (queue_pop),
    .cap_overrun_toggle (cap_overrun_toggle),
    .capture_busy       (capture_busy),
    .cap_a0_0_p0_csb    (cap_a0_0_p0_csb),
    .cap_a0_0_p0_web    (cap_a0_0_p0_web),
    .cap_a0_0_p0_wmask  (cap_a0_0_p0_wmask),
    .cap_a0_0_p0_addr   (cap_a0_0_p0_addr),
    .cap_a0_0_p0_din    (cap_a0_0_p0_din),
    .cap_a0_0_p0_dout   (cap_a0_0_p0_dout),
    .cap_a0_0_p1_csb    (cap_a0_0_p1_csb),
    .cap_a0_0_p1_addr   (cap_a0_0_p1_addr),
    .cap_a0_0_p1_dout   (cap_a0_0_p1_dout),
    .cap_a0_1_p0_csb    (cap_a0_1_p0_csb),
    .cap_a0_1_p0_web    (cap_a0_1_p0_web),
    .cap_a0_1_p0_wmask  (cap_a0_1_p0_wmask),
    .cap_a0_1_p0_addr   (cap_a0_1_p0_addr),
    .cap_a0_1_p0_din    (cap_a0_1_p0_din),
    .cap_a0_1_p0_dout   (cap_a0_1_p0_dout),
    .cap_a0_1_p1_csb    (cap_a0_1_p1_csb),
    .cap_a0_1_p1_addr   (cap_a0_1_p1_addr),
    .cap_a0_1_p1_dout   (cap_a0_1_p1_dout),
    .cap_a1_0_p0_csb    (cap_a1_0_p0_csb),
    .cap_a1_0_p0_web    (cap_a1_0_p0_web),
    .cap_a1_0_p0_wmask  (cap_a1_0_p0_wmask),
    .cap_a1_0_p0_addr   (cap_a1_0_p0_addr),
    .cap_a1_0_p0_din    (cap_a1_0_p0_din),
    .cap_a1_0_p0_dout   (cap_a1_0_p0_dout),
    .cap_a1_0_p1_csb    (cap_a1_0_p1_csb),
    .cap_a1_0_p1_addr   (cap_a1_0_p1_addr),
    .cap_a1_0_p1_dout   (cap_a1_0_p1_dout),
    .cap_a1_1_p0_csb    (cap_a1_1_p0_csb),
    .cap_a1_1_p0_web    (cap_a1_1_p0_web),
    .cap_a1_1_p0_wmask  (cap_a1_1_p0_wmask),
    .cap_a1_1_p0_addr   (cap_a1_1_p0_addr),
    .cap_a1_1_p0_din    (cap_a1_1_p0_din),
    .cap_a1_1_p0_dout   (cap_a1_1_p0_dout),
    .cap_a1_1_p1_csb    (cap_a1_1_p1_csb),
    .cap_a1_1_p1_addr   (cap_a1_1_p1_addr),
    .cap_a1_1_p1_dout   (cap_a1_1_p1_dout)
);

permute_unit u_permute_unit (
    .clk             (core_gclk),
    .rst_n           (eng_rst_n),
    .job_short       (job_short),
    .permute_start   (permute_start),
    .permute_ant     (permute_ant),
    .permute_region  (permute_region),
    .load_req        (load_req),
    .load_ant        (load_ant),
    .load_region     (load_region),
    .load_entry0     (load_entry0),
    .load_entry1     (load_entry1),
    .load_issue      (load_issue),
    .load_data_valid (load_data_valid),
    .load_data0      (load_data0),
    .load_data1      (load_data1),
    .load_done       (load_done),
    .ld_start        (ld_start),
    .ld_valid        (ld_valid),
    .ld_idx0         (ld_idx0),
    .ld_data0        (ld_data0),
    .ld_idx1         (ld_idx1),
    .ld_data1        (ld_data1),
    .ld_x0           (ld_x0),
    .ld_dc_i         (ld_dc_i),
    .ld_dc_q         (ld_dc_q)
);

core_sequencer u_core_sequencer (
    .clk            (core_gclk),
    .rst_n          (eng_rst_n),
    .queue_valid    (queue_valid),
    .queue_short    (queue_short),
    .queue_region   (queue_region),
    .queue_occ      (queue_occ),
    .queue_pop      (queue_pop),
    .job_short      (job_short),
    .permute_start  (permute_start),
    .permute_ant    (permute_ant),
    .permute_region (permute_region),
    .load_done      (load_done),
    .eng_start      (eng_start),
    .eng_done       (eng_done),
    .ou_start       (ou_start),
    .ou_ant         (ou_ant),
    .ou_occ         (ou_occ),
    .ou_done        (ou_done),
    .capture_busy   (capture_busy),
    .core_busy      (core_busy)
);

// ----------------------------------------------------------------------------
// Engine and readout
// ----------------------------------------------------------------------------

// The port lists of the engine and the output unit follow the units as
// first written and are to be confirmed at integration.

fft_engine u_fft_engine (
    .core_clk       (core_gclk),
    .core_rst_n     (eng_rst_n),
    .job_short      (job_short),
    .eng_start      (eng_start),
    .eng_done       (eng_done),
    .eng_exponent   (eng_exponent),
    .ld_start       (ld_start),
    .ld_valid       (ld_valid),
    .ld_idx0        (ld_idx0),
    .ld_data0       (ld_data0),
    .ld_idx1        (ld_idx1),
    .ld_data1       (ld_data1),
    .rd_req         (ou_rd_req),
    .rd_idx         (ou_rd_idx),
    .rd_data        (ou_rd_data),
    .rd_data_valid  (ou_rd_data_valid),
    .work0_p0_csb   (work0_p0_csb),
    .work0_p0_web   (work0_p0_web),
    .work0_p0_wmask (work0_p0_wmask),
    .work0_p0_addr  (work0_p0_addr),
    .work0_p0_din   (work0_p0_din),
    .work0_p1_csb   (work0_p1_csb),
    .work0_p1_addr  (work0_p1_addr),
    .work0_p1_dout  (work0_p1_dout),
    .work1_p0_csb   (work1_p0_csb),
    .work1_p0_web   (work1_p0_web),
    .work1_p0_wmask (work1_p0_wmask),
    .work1_p0_addr  (work1_p0_addr),
    .work1_p0_din   (work1_p0_din),
    .work1_p1_csb   (work1_p1_csb),
    .work1_p1_addr  (work1_p1_addr),
    .work1_p1_dout  (work1_p1_dout),
    .work2_p0_csb   (work2_p0_csb),
    .work2_p0_web   (work2_p0_web),
    .work2_p0_wmask (work2_p0_wmask),
    .work2_p0_addr  (work2_p0_addr),
    .work2_p0_din   (work2_p0_din),
    .work2_p1_csb   (work2_p1_csb),
    .work2_p1_addr  (work2_p1_addr),
    .work2_p1_dout  (work2_p1_dout),
    .work3_p0_csb   (work3_p0_csb),
    .work3_p0_web   (work3_p0_web),
    .work3_p0_wmask (work3_p0_wmask),
    .work3_p0_addr  (work3_p0_addr),
    .work3_p0_din   (work3_p0_din),
    .work3_p1_csb   (work3_p1_csb),
    .work3_p1_addr  (work3_p1_addr),
    .work3_p1_dout  (work3_p1_dout),
    .kern0_p1_csb   (kern0_p1_csb),
    .kern0_p1_addr  (kern0_p1_addr),
    .kern0_p1_dout  (kern0_p1_dout),
    .kern1_p1_csb   (kern1_p1_csb),
    .kern1_p1_addr  (kern1_p1_addr),
    .kern1_p1_dout  (kern1_p1_dout)
);

output_unit u_output_unit (
    .core_clk      (core_gclk),
    .core_rst_n    (out_rst_n),
    .job_short     (job_short),
    .cfg_kshift    (cfg_kshift),
    .ou_start      (ou_start),
    .ou_ant        (ou_ant),
    .ou_occ        (ou_occ),
    .ou_done       (ou_done),
    .eng_exponent  (eng_exponent),
    .ld_x0         (ld_x0),
    .ld_dc_i       (ld_dc_i),
    .ld_dc_q       (ld_dc_q),
    .rd_req        (ou_rd_req),
    .rd_idx        (ou_rd_idx),
    .rd_data       (ou_rd_data),
    .rd_data_valid (ou_rd_data_valid),
    .wr_en         (ou_fifo_push),
    .wr_data       (ou_fifo_data),
    .wr_full       (ou_fifo_full),
    .wr_closed     (ou_fifo_closed)
);

// ----------------------------------------------------------------------------
// Core to fronthaul FIFO and output stage
// ----------------------------------------------------------------------------

async_fifo #(
    .WIDTH     (44),
    .ADDR_BITS (4)
) u_core2fh_fifo (
    .wr_clk       (core_gclk),
    .wr_rst_n     (out_rst_n),
    .wr_en        (ou_fifo_push),
    .wr_data      (ou_fifo_data),
    .wr_full      (ou_fifo_full),
    .wr_closed    (ou_fifo_closed),
    .wr_link_busy (out_link_busy),
    .rd_clk       (fh_clk),
    .rd_rst_n     (fh_rst_n),
    .rd_en        (fh_fifo_pop),
    .rd_data      (fh_fifo_data),
    .rd_valid     (fh_fifo_valid),
    .rd_link_busy (fh_link_busy)
);

fh_stream u_fh_stream (
    .fh_clk     (fh_clk),
    .fh_rst_n   (fh_rst_n),
    .fifo_valid (fh_fifo_valid),
    .fifo_data  (fh_fifo_data),
    .fifo_pop   (fh_fifo_pop),
    .bin_data   (bin_data),
    .bin_tag    (bin_tag),
    .bin_valid  (bin_valid),
    .bin_ready  (bin_ready)
);

// ----------------------------------------------------------------------------
// Memories
// ----------------------------------------------------------------------------

sram_512x32 u_cap_a0_0 (
    .clk      (core_gclk),
    .p0_csb   (cap_a0_0_p0_csb),
    .p0_web   (cap_a0_0_p0_web),
    .p0_wmask (cap_a0_0_p0_wmask),
    .p0_addr  (cap_a0_0_p0_addr),
    .p0_din   (cap_a0_0_p0_din),
    .p0_dout  (cap_a0_0_p0_dout),
    .p1_csb   (cap_a0_0_p1_csb),
    .p1_addr  (cap_a0_0_p1_addr),
    .p1_dout  (cap_a0_0_p1_dout)
);

sram_512x32 u_cap_a0_1 (
    .clk      (core_gclk),
    .p0_csb   (cap_a0_1_p0_csb),
    .p0_web   (cap_a0_1_p0_web),
    .p0_wmask (cap_a0_1_p0_wmask),
    .p0_addr  (cap_a0_1_p0_addr),
    .p0_din   (cap_a0_1_p0_din),
    .p0_dout  (cap_a0_1_p0_dout),
    .p1_csb   (cap_a0_1_p1_csb),
    .p1_addr  (cap_a0_1_p1_addr),
    .p1_dout  (cap_a0_1_p1_dout)
);

sram_512x32 u_cap_a1_0 (
    .clk      (core_gclk),
    .p0_csb   (cap_a1_0_p0_csb),
    .p0_web   (cap_a1_0_p0_web),
    .p0_wmask (cap_a1_0_p0_wmask),
    .p0_addr  (cap_a1_0_p0_addr),
    .p0_din   (cap_a1_0_p0_din),
    .p0_dout  (cap_a1_0_p0_dout),
    .p1_csb   (cap_a1_0_p1_csb),
    .p1_addr  (cap_a1_0_p1_addr),
    .p1_dout  (cap_a1_0_p1_dout)
);

sram_512x32 u_cap_a1_1 (
    .clk      (core_gclk),
    .p0_csb   (cap_a1_1_p0_csb),
    .p0_web   (cap_a1_1_p0_web),
    .p0_wmask (cap_a1_1_p0_wmask),
    .p0_addr  (cap_a1_1_p0_addr),
    .p0_din   (cap_a1_1_p0_din),
    .p0_dout  (cap_a1_1_p0_dout),
    .p1_csb   (cap_a1_1_p1_csb),
    .p1_addr  (cap_a1_1_p1_addr),
    .p1_dout  (cap_a1_1_p1_dout)
);

sram_512x32 u_work_0 (
    .clk      (core_gclk),
    .p0_csb   (work0_p0_csb),
    .p0_web   (work0_p0_web),
    .p0_wmask (work0_p0_wmask),
    .p0_addr  (work0_p0_addr),
    .p0_din   (work0_p0_din),
    .p0_dout  (work0_p0_dout_unused),
    .p1_csb   (work0_p1_csb),
    .p1_addr  (work0_p1_addr),
    .p1_dout  (work0_p1_dout)
);

sram_512x32 u_work_1 (
    .clk      (core_gclk),
    .p0_csb   (work1_p0_csb),
    .p0_web   (work1_p0_web),
    .p0_wmask (work1_p0_wmask),
    .p0_addr  (work1_p0_addr),
    .p0_din   (work1_p0_din),
    .p0_dout  (work1_p0_dout_unused),
    .p1_csb   (work1_p1_csb),
    .p1_addr  (work1_p1_addr),
    .p1_dout  (work1_p1_dout)
);

sram_512x32 u_work_2 (
    .clk      (core_gclk),
    .p0_csb   (work2_p0_csb),
    .p0_web   (work2_p0_web),
    .p0_wmask (work2_p0_wmask),
    .p0_addr  (work2_p0_addr),
    .p0_din   (work2_p0_din),
    .p0_dout  (work2_p0_dout_unused),
    .p1_csb   (work2_p1_csb),
    .p1_addr  (work2_p1_addr),
    .p1_dout  (work2_p1_dout)
);

sram_512x32 u_work_3 (
    .clk      (core_gclk),
    .p0_csb   (work3_p0_csb),
    .p0_web   (work3_p0_web),
    .p0_wmask (work3_p0_wmask),
    .p0_addr  (work3_p0_addr),
    .p0_din   (work3_p0_din),
    .p0_dout  (work3_p0_dout_unused),
    .p1_csb   (work3_p1_csb),
    .p1_addr  (work3_p1_addr),
    .p1_dout  (work3_p1_dout)
);

sram_512x32 u_kern_0 (
    .clk      (core_gclk),
    .p0_csb   (kern0_p0_csb),
    .p0_web   (kern0_p0_web),
    .p0_wmask (kern0_p0_wmask),
    .p0_addr  (kern0_p0_addr),
    .p0_din   (kern0_p0_din),
    .p0_dout  (kern0_p0_dout),
    .p1_csb   (kern0_p1_csb),
    .p1_addr  (kern0_p1_addr),
    .p1_dout  (kern0_p1_dout)
);

sram_512x32 u_kern_1 (
    .clk      (core_gclk),
    .p0_csb   (kern1_p0_csb),
    .p0_web   (kern1_p0_web),
    .p0_wmask (kern1_p0_wmask),
    .p0_addr  (kern1_p0_addr),
    .p0_din   (kern1_p0_din),
    .p0_dout  (kern1_p0_dout),
    .p1_csb   (kern1_p1_csb),
    .p1_addr  (kern1_p1_addr),
    .p1_dout  (kern1_p1_dout)
);

endmodule
