// ----------------------------------------------------------------------------
// fft_engine.v  Memory-based radix-2 FFT engine
// ----------------------------------------------------------------------------

module fft_engine (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        job_short,

  input  wire        eng_start,
  output reg         eng_done,
  output reg  [5:0]  eng_exponent,

  input  wire        ld_start,
  input  wire        ld_valid,
  input  wire [10:0] ld_idx0,
  input  wire [31:0] ld_data0,
  input  wire [10:0] ld_idx1,
  input  wire [31:0] ld_data1,

  input  wire        rd_req,
  input  wire [10:0] rd_idx,
  output reg  [31:0] rd_data,
  output reg         rd_data_valid,

  output wire        work0_p0_csb,
  output wire        work0_p0_web,
  output wire [3:0]  work0_p0_wmask,
  output wire [8:0]  work0_p0_addr,
  output wire [31:0] work0_p0_din,
  output wire        work0_p1_csb,
  output wire [8:0]  work0_p1_addr,
  input  wire [31:0] work0_p1_dout,

  output wire        work1_p0_csb,
  output wire        work1_p0_web,
  output wire [3:0]  work1_p0_wmask,
  output wire [8:0]  work1_p0_addr,
  output wire [31:0] work1_p0_din,
  output wire        work1_p1_csb,
  output wire [8:0]  work1_p1_addr,
  input  wire [31:0] work1_p1_dout,

  output wire        work2_p0_csb,
  output wire        work2_p0_web,
  output wire [3:0]  work2_p0_wmask,
  output wire [8:0]  work2_p0_addr,
  output wire [31:0] work2_p0_din,
  output wire        work2_p1_csb,
  output wire [8:0]  work2_p1_addr,
  input  wire [31:0] work2_p1_dout,

  output wire        work3_p0_csb,
  output wire        work3_p0_web,
  output wire [3:0]  work3_p0_wmask,
  output wire [8:0]  work3_p0_addr,
  output wire [31:0] work3_p0_din,
  output wire        work3_p1_csb,
  output wire [8:0]  work3_p1_addr,
  input  wire [31:0] work3_p1_dout,

  output reg         kern0_p1_csb,
  output reg  [8:0]  kern0_p1_addr,
  input  wire [31:0] kern0_p1_dout,

  output reg         kern1_p1_csb,
  output reg  [8:0]  kern1_p1_addr,
  input  wire [31:0] kern1_p1_dout
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function [1:0] bank_of;
    input [10:0] point;
    begin
      bank_of = {^(point & 11'h555), ^point};
    end
  endfunction

  // Bank holding each slot of a group (i, i+h, i+c, i+h+c)
  function [1:0] slot_bank;
    input [1:0] slot;
    input       x;
    input       y;
    input       even;
    begin
      case (slot)
        2'd0    : slot_bank = {x, y};
        2'd1    : slot_bank = {x ^ even, ~y};
        2'd2    : slot_bank = {x ^ ~even, ~y};
        default : slot_bank = {~x, y};
      endcase
    end
  endfunction

  // Slot held by each bank, the inverse of slot_bank
  function [1:0] bank_slot;
    input [1:0] bank;
    input       x;
    input       y;
    input       even;
    begin
      if (bank[0] == y)
        bank_slot = (bank[1] == x) ? 2'd0 : 2'd3;
      else
        bank_slot = (bank[1] == (x ^ even)) ? 2'd1 : 2'd2;
    end
  endfunction

  // {inverse, kernel, first, even, span[3:0], h bit[10:0], c bit[10:0]}
  function [29:0] pass_config;
    input [4:0] index;
    input       short_format;
    reg   [3:0] log_size;
    reg         inverse;
    reg   [3:0] span;
    reg  [10:0] h_bit;
    reg  [10:0] c_bit;
    begin
      log_size = short_format ? 4'd9 : 4'd11;
      inverse  = (index >= {1'b0, log_size});
      span     = inverse ? (index[3:0] - log_size) : (log_size - 4'd1 - index[3:0]);
      h_bit    = 11'd1 << span;
      c_bit    = (span == 4'd0) ? 11'd2 : (h_bit >> 1);
      pass_config = {inverse, span == 4'd0, index == 5'd0, ~span[0], span, h_bit, c_bit};
    end
  endfunction

  // {outside 15 bits, outside 14 bits} from the top bits of I and Q
  function [1:0] range_flags;
    input [2:0] top_i;
    input [2:0] top_q;
    begin
      range_flags[0] = (top_i != 3'b000 && top_i != 3'b111) || (top_q != 3'b000 && top_q != 3'b111);
      range_flags[1] = (top_i[2] != top_i[1]) || (top_q[2] != top_q[1]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Format constants
  // --------------------------------------------------------------------------

  wire [9:0]  quarter    = job_short ? 10'd128 : 10'd512;
  wire [4:0]  pass_total = job_short ? 5'd18 : 5'd22;
  wire [10:0] length_l   = job_short ? 11'd138 : 11'd838;

  // --------------------------------------------------------------------------
  // Pass sequencing
  // --------------------------------------------------------------------------

  // A pass issues one group per cycle for M/4 cycles and lasts M/4 + 12.
  // The writes do not set the gap, because the group order reads no point
  // until at least 52 cycles after its write. pass_latch must come after
  // the last group's flags are taken at c11, and the dp_* settings must
  // hold until that group has left the write multiplexer. The last pass
  // runs three cycles longer so that eng_done follows its last write.
  localparam [9:0] PASS_GAP  = 10'd11;
  localparam [9:0] FINAL_GAP = 10'd14;

  reg        running;
  reg  [4:0] pass_index;
  reg  [9:0] pass_timer;

  reg        gen_valid;
  reg [10:0] gen_point;
  reg        gen_inverse;
  reg        gen_kernel;
  reg        gen_first;
  reg        gen_even;
  reg  [3:0] gen_span;
  reg [10:0] gen_h_bit;
  reg [10:0] gen_c_bit;

  reg        dp_inverse;
  reg        dp_kernel;
  reg        dp_even;
  reg  [1:0] dp_shift;
  reg  [8:0] dp_h_address;
  reg  [8:0] dp_c_address;

  reg        flag13;
  reg        flag14;

  wire        last_pass  = (pass_index == pass_total - 5'd1);
  wire [9:0]  pass_end   = quarter + (last_pass ? FINAL_GAP : PASS_GAP);
  wire        pass_over  = running & (pass_timer == pass_end);
  wire        pass_latch = running & (pass_timer == 10'd1);
  wire        next_pass  = pass_over & ~last_pass;
  wire        first_pass = eng_start & ~running;
  wire [4:0]  new_index  = first_pass ? 5'd0 : pass_index + 5'd1;
  wire [29:0] new_config = pass_config(new_index, job_short);
  wire [10:0] gen_mask   = gen_h_bit | gen_c_bit;
  wire [1:0]  pass_shift = flag14 ? 2'd2 : flag13 ? 2'd1 : 2'd0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running      <= 1'b0;
      pass_index   <= 5'd0;
      pass_timer   <= 10'd0;
      eng_done     <= 1'b0;
      eng_exponent <= 6'd0;
    end else begin
      eng_done <= pass_over & last_pass;
      if (first_pass) begin
        running      <= 1'b1;
        pass_index   <= 5'd0;
        pass_timer   <= 10'd0;
        eng_exponent <= 6'd0;
      end else if (running) begin
        if (pass_over) begin
          running    <= ~last_pass;
          pass_index <= new_index;
          pass_timer <= 10'd0;
        end else begin
          pass_timer <= pass_timer + 10'd1;
        end
        if (pass_latch)
          eng_exponent <= eng_exponent + {4'd0, pass_shift};
      end
    end
  end

  // Group generator
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gen_valid   <= 1'b0;
      gen_point   <= 11'd0;
      gen_inverse <= 1'b0;
      gen_kernel  <= 1'b0;
      gen_first   <= 1'b0;
      gen_even    <= 1'b0;
      gen_span    <= 4'd0;
      gen_h_bit   <= 11'd0;
      gen_c_bit   <= 11'd0;
    end else if (first_pass | next_pass) begin
      gen_valid   <= 1'b1;
      gen_point   <= 11'd0;
      {gen_inverse, gen_kernel, gen_first, gen_even, gen_span, gen_h_bit, gen_c_bit} <= new_config;
    end else if (gen_valid) begin
      gen_valid   <= (pass_timer != quarter - 10'd1);
      gen_point   <= ((gen_point | gen_mask) + 11'd1) & ~gen_mask;
    end
  end

  // Datapath settings change after the previous pass has drained
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_inverse   <= 1'b0;
      dp_kernel    <= 1'b0;
      dp_even      <= 1'b0;
      dp_shift     <= 2'd0;
      dp_h_address <= 9'd0;
      dp_c_address <= 9'd0;
    end else if (pass_latch) begin
      dp_inverse   <= gen_inverse;
      dp_kernel    <= gen_kernel;
      dp_even      <= gen_even;
      dp_shift     <= pass_shift;
      dp_h_address <= gen_h_bit[10:2];
      dp_c_address <= gen_c_bit[10:2];
    end
  end

  // --------------------------------------------------------------------------
  // Group addresses (g1)
  // --------------------------------------------------------------------------

  wire [10:0] gen_slot_1 = gen_point | gen_h_bit;
  wire [10:0] gen_slot_2 = gen_point | gen_c_bit;
  wire [10:0] gen_slot_3 = gen_point | gen_mask;
  wire        gen_x      = ^(gen_point & 11'h555);
  wire        gen_y      = ^gen_point;

  // Bit c of the point is clear, so the index stays below 512
  /* verilator lint_off UNUSEDSIGNAL */
  wire [10:0] gen_twiddle_raw = (gen_point & (gen_h_bit - 11'd1)) << (4'd10 - gen_span);
  /* verilator lint_on UNUSEDSIGNAL */

  reg        g1_valid;
  reg  [8:0] g1_address;
  reg        g1_x;
  reg        g1_y;
  reg  [3:0] g1_zero;
  reg  [8:0] g1_twiddle;
  reg        g1_kernel;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      g1_valid <= 1'b0;
    else
      g1_valid <= gen_valid;
  end

  always @(posedge core_clk) begin
    g1_address <= gen_point[10:2];
    g1_x       <= gen_x;
    g1_y       <= gen_y;
    g1_zero[0] <= gen_first & (gen_point >= length_l);
    g1_zero[1] <= gen_first & (gen_slot_1 >= length_l);
    g1_zero[2] <= gen_first & (gen_slot_2 >= length_l);
    g1_zero[3] <= gen_first & (gen_slot_3 >= length_l);
    g1_twiddle <= gen_twiddle_raw[8:0];
    g1_kernel  <= gen_kernel;
  end

  // --------------------------------------------------------------------------
  // Readout requests (r1)
  // --------------------------------------------------------------------------

  reg        read_valid;
  reg [10:0] read_point;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= rd_req & ~running;
  end

  always @(posedge core_clk) begin
    read_point <= rd_idx;
  end

  // --------------------------------------------------------------------------
  // Read ports (g1, c0)
  // --------------------------------------------------------------------------

  reg  [3:0]  work_p1_channel_csb;
  reg  [35:0] work_p1_channel_addr;
  reg  [3:0]  work_p1_csb;
  reg  [35:0] work_p1_addr;

  wire [1:0] request_bank  = bank_of(rd_idx);
  wire       request_valid = rd_req & ~running;
  wire [1:0] read_bank     = bank_of(read_point);

  // The address pins of port 1 lie on the far half of the macro, so each
  // bank's address is selected a cycle early beside the engine (g1) and
  // only copied at the pins (c0)
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : read_port
      wire [1:0] read_slot = bank_slot(bank, gen_x, gen_y, gen_even);

      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          work_p1_channel_csb[bank] <= 1'b1;
          work_p1_csb[bank]         <= 1'b1;
        end else begin
          work_p1_channel_csb[bank] <= ~(gen_valid | (request_valid & (request_bank == bank)));
          work_p1_csb[bank]         <= work_p1_channel_csb[bank];
        end
      end

      always @(posedge core_clk) begin
        if (!gen_valid)
          work_p1_channel_addr[9*bank +: 9] <= rd_idx[10:2];
        else if (read_slot == 2'd0)
          work_p1_channel_addr[9*bank +: 9] <= gen_point[10:2];
        else if (read_slot == 2'd1)
          work_p1_channel_addr[9*bank +: 9] <= gen_slot_1[10:2];
        else if (read_slot == 2'd2)
          work_p1_channel_addr[9*bank +: 9] <= gen_slot_2[10:2];
        else
          work_p1_channel_addr[9*bank +: 9] <= gen_slot_3[10:2];
      end

      always @(posedge core_clk) begin
        work_p1_addr[9*bank +: 9] <= work_p1_channel_addr[9*bank +: 9];
      end
    end
  endgenerate

  // One kernel read register per bank. The copies load the same value,
  // so keep them apart, or synthesis merges them into one flop that drives
  // the pins of both macros.
  (* keep *)
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      kern0_p1_csb <= 1'b1;
      kern1_p1_csb <= 1'b1;
    end else begin
      kern0_p1_csb <= ~(g1_valid & g1_kernel);
      kern1_p1_csb <= ~(g1_valid & g1_kernel);
    end
  end

  (* keep *)
  always @(posedge core_clk) begin
    kern0_p1_addr <= g1_address;
    kern1_p1_addr <= g1_address;
  end

  assign work0_p1_csb  = work_p1_csb[0];
  assign work1_p1_csb  = work_p1_csb[1];
  assign work2_p1_csb  = work_p1_csb[2];
  assign work3_p1_csb  = work_p1_csb[3];
  assign work0_p1_addr = work_p1_addr[8:0];
  assign work1_p1_addr = work_p1_addr[17:9];
  assign work2_p1_addr = work_p1_addr[26:18];
  assign work3_p1_addr = work_p1_addr[35:27];

  // --------------------------------------------------------------------------
  // Group markers (c0 to c11)
  // --------------------------------------------------------------------------

  // {address, x, y}
  reg [11:0] marker_valid;
  reg [10:0] marker [0:11];
  reg  [3:0] zero [0:2];
  reg  [2:0] read_valid_stage;
  reg  [1:0] read_bank_stage [0:2];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_valid     <= 12'd0;
      read_valid_stage <= 3'd0;
    end else begin
      marker_valid     <= {marker_valid[10:0], g1_valid};
      read_valid_stage <= {read_valid_stage[1:0], read_valid & ~g1_valid};
    end
  end

  // The address bits load the same value as the kernel read registers.
  // Keep them apart, or synthesis merges them and the kernel pin registers
  // also drive the marker chain.
  (* keep *)
  always @(posedge core_clk) begin
    marker[0] <= {g1_address, g1_x, g1_y};
  end

  genvar stage;
  generate
    for (stage = 1; stage < 12; stage = stage + 1) begin : marker_delay
      always @(posedge core_clk) begin
        marker[stage] <= marker[stage-1];
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    zero[0] <= g1_zero;
    zero[1] <= zero[0];
    zero[2] <= zero[1];
    read_bank_stage[0] <= read_bank;
    read_bank_stage[1] <= read_bank_stage[0];
    read_bank_stage[2] <= read_bank_stage[1];
  end

  // --------------------------------------------------------------------------
  // Twiddles (c0 to c3)
  // --------------------------------------------------------------------------

  reg  [8:0] twiddle_index;
  reg        octant [0:1];

  // Fold to 0 .. 256, 512 - e taken modulo 512
  always @(posedge core_clk) begin
    if (g1_twiddle > 9'd256)
      twiddle_index <= 9'd0 - g1_twiddle;
    else
      twiddle_index <= g1_twiddle;
    octant[0] <= (g1_twiddle > 9'd256);
    octant[1] <= octant[0];
  end

  wire        table_full;
  wire [15:0] table_cosine;
  wire [15:0] table_sine;

  twiddle_table u_twiddle_table (
    .clk         (core_clk),
    .index       (twiddle_index),
    .cosine_full (table_full),
    .cosine      (table_cosine),
    .sine        (table_sine)
  );

  // Past the octant the table's cosine is the sine. Its unsaturated value
  // can be 32768, so the negated sine is -32768 there (C[1023]).
  wire [15:0] unfold_cosine = octant[1] ? table_sine : table_cosine;
  wire [15:0] unfold_sine   = octant[1] ? table_cosine : table_sine;
  wire        unfold_full   = octant[1] & table_full;

  reg [15:0] twiddle_cosine;
  reg [15:0] twiddle_sine;
  reg [15:0] twiddle_cosine_negated;
  reg [15:0] twiddle_sine_negated;
  reg        twiddle_full;

  always @(posedge core_clk) begin
    twiddle_cosine         <= unfold_cosine;
    twiddle_sine           <= unfold_sine;
    twiddle_cosine_negated <= 16'd0 - unfold_cosine;
    twiddle_sine_negated   <= 16'd0 - unfold_sine;
    twiddle_full           <= unfold_full;
  end

  // --------------------------------------------------------------------------
  // Read data (c2) and operands (c3)
  // --------------------------------------------------------------------------

  reg [127:0] work_data;
  reg  [31:0] kern_data_0;
  reg  [31:0] kern_data_1;

  always @(posedge core_clk) begin
    work_data   <= {work3_p1_dout, work2_p1_dout, work1_p1_dout, work0_p1_dout};
    kern_data_0 <= kern0_p1_dout;
    kern_data_1 <= kern1_p1_dout;
  end

  // Pass mode copies, one per twiddle and one per butterfly rail. They load
  // from the same flops, so keep them apart, or flat synthesis merges them
  // back into one flop that drives every select. They settle two cycles
  // before the first group of a pass reaches c3.
  reg       twiddle_inverse_0;
  reg       twiddle_inverse_1;
  reg       twiddle_kernel_0;
  reg       twiddle_kernel_1;
  reg       butterfly_0_inverse_re;
  reg       butterfly_0_inverse_im;
  reg       butterfly_1_inverse_re;
  reg       butterfly_1_inverse_im;
  reg       butterfly_0_kernel_re;
  reg       butterfly_0_kernel_im;
  reg       butterfly_1_kernel_re;
  reg       butterfly_1_kernel_im;
  reg [1:0] butterfly_0_shift_re;
  reg [1:0] butterfly_0_shift_im;
  reg [1:0] butterfly_1_shift_re;
  reg [1:0] butterfly_1_shift_im;

  (* keep *)
  always @(posedge core_clk) begin
    twiddle_inverse_0      <= dp_inverse;
    twiddle_inverse_1      <= dp_inverse;
    twiddle_kernel_0       <= dp_kernel;
    twiddle_kernel_1       <= dp_kernel;
    butterfly_0_inverse_re <= dp_inverse;
    butterfly_0_inverse_im <= dp_inverse;
    butterfly_1_inverse_re <= dp_inverse;
    butterfly_1_inverse_im <= dp_inverse;
    butterfly_0_kernel_re  <= dp_kernel;
    butterfly_0_kernel_im  <= dp_kernel;
    butterfly_1_kernel_re  <= dp_kernel;
    butterfly_1_kernel_im  <= dp_kernel;
    butterfly_0_shift_re   <= dp_shift;
    butterfly_0_shift_im   <= dp_shift;
    butterfly_1_shift_re   <= dp_shift;
    butterfly_1_shift_im   <= dp_shift;
  end

  wire [15:0] kernel_0 = twiddle_inverse_0 ? kern_data_0[31:16] : kern_data_0[15:0];
  wire [15:0] kernel_1 = twiddle_inverse_1 ? kern_data_1[31:16] : kern_data_1[15:0];

  reg [127:0] slot_data;
  reg  [31:0] twiddle_0;
  reg  [31:0] twiddle_1;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : operand
      wire [1:0] source = slot_bank(slot, marker[2][1], marker[2][0], dp_even);

      always @(posedge core_clk) begin
        if (zero[2][slot])
          slot_data[32*slot +: 32] <= 32'd0;
        else
          slot_data[32*slot +: 32] <= work_data[32*source +: 32];
      end
    end
  endgenerate

  // A kernel point is used as a twiddle of 2^8 times its value. The second
  // butterfly's index is e + 512, so its twiddle is a quarter turn of w0.
  always @(posedge core_clk) begin
    if (twiddle_kernel_0)
      twiddle_0 <= {kernel_0[15:8], 8'd0, kernel_0[7:0], 8'd0};
    else if (twiddle_inverse_0)
      twiddle_0 <= {twiddle_cosine, twiddle_sine};
    else
      twiddle_0 <= {twiddle_cosine, twiddle_sine_negated};

    if (twiddle_kernel_1)
      twiddle_1 <= {kernel_1[15:8], 8'd0, kernel_1[7:0], 8'd0};
    else if (twiddle_inverse_1)
      twiddle_1 <= {twiddle_full ? 16'h8000 : twiddle_sine_negated, twiddle_cosine};
    else
      twiddle_1 <= {twiddle_full ? 16'h8000 : twiddle_sine_negated, twiddle_cosine_negated};
  end

  // Readout data
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      rd_data_valid <= 1'b0;
    else
      rd_data_valid <= read_valid_stage[2];
  end

  always @(posedge core_clk) begin
    rd_data <= work_data[32*read_bank_stage[2] +: 32];
  end

  // --------------------------------------------------------------------------
  // Butterflies (c3 to c11)
  // --------------------------------------------------------------------------

  wire [127:0] result;

  butterfly u_butterfly_0 (
    .clk         (core_clk),
    .inverse     ({butterfly_0_inverse_im, butterfly_0_inverse_re}),
    .kernel_pass ({butterfly_0_kernel_im, butterfly_0_kernel_re}),
    .shift       ({butterfly_0_shift_im, butterfly_0_shift_re}),
    .point_a     (slot_data[31:0]),
    .point_b     (slot_data[63:32]),
    .twiddle     (twiddle_0),
    .result_a    (result[31:0]),
    .result_b    (result[63:32])
  );

  butterfly u_butterfly_1 (
    .clk         (core_clk),
    .inverse     ({butterfly_1_inverse_im, butterfly_1_inverse_re}),
    .kernel_pass ({butterfly_1_kernel_im, butterfly_1_kernel_re}),
    .shift       ({butterfly_1_shift_im, butterfly_1_shift_re}),
    .point_a     (slot_data[95:64]),
    .point_b     (slot_data[127:96]),
    .twiddle     (twiddle_1),
    .result_a    (result[95:64]),
    .result_b    (result[127:96])
  );

  // --------------------------------------------------------------------------
  // Load input (l1, l2)
  // --------------------------------------------------------------------------

  reg        load_valid;
  reg [10:0] load_point_0;
  reg [10:0] load_point_1;
  reg [31:0] load_data_0;
  reg [31:0] load_data_1;

  reg        load_write;
  reg  [1:0] load_bank_0;
  reg  [1:0] load_bank_1;
  reg  [8:0] load_address_0;
  reg  [8:0] load_address_1;
  reg [31:0] load_value_0;
  reg [31:0] load_value_1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_valid <= 1'b0;
      load_write <= 1'b0;
    end else begin
      load_valid <= ld_valid;
      load_write <= load_valid;
    end
  end

  always @(posedge core_clk) begin
    load_point_0   <= ld_idx0;
    load_point_1   <= ld_idx1;
    load_data_0    <= ld_data0;
    load_data_1    <= ld_data1;
    load_bank_0    <= bank_of(load_point_0);
    load_bank_1    <= bank_of(load_point_1);
    load_address_0 <= load_point_0[10:2];
    load_address_1 <= load_point_1[10:2];
    load_value_0   <= load_data_0;
    load_value_1   <= load_data_1;
  end

  // --------------------------------------------------------------------------
  // Write ports (c12, c13)
  // --------------------------------------------------------------------------

  wire        c11_valid     = marker_valid[11];
  wire [8:0]  c11_address_0 = marker[11][10:2];
  wire        c11_x         = marker[11][1];
  wire        c11_y         = marker[11][0];
  wire [8:0]  c11_address_1 = c11_address_0 | dp_h_address;
  wire [8:0]  c11_address_2 = c11_address_0 | dp_c_address;
  wire [8:0]  c11_address_3 = c11_address_0 | dp_h_address | dp_c_address;

  reg  [3:0]   work_p0_csb;
  reg  [35:0]  work_p0_addr;
  reg  [127:0] work_p0_din;
  reg  [3:0]   work_p0_pin_csb;
  reg  [35:0]  work_p0_pin_addr;
  reg  [127:0] work_p0_pin_din;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : write_port
      wire [1:0] write_slot = bank_slot(bank, c11_x, c11_y, dp_even);

      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          work_p0_csb[bank] <= 1'b1;
        else
          work_p0_csb[bank] <= ~(c11_valid | (load_write & ((load_bank_0 == bank) | (load_bank_1 == bank))));
      end

      always @(posedge core_clk) begin
        if (!c11_valid) begin
          work_p0_addr[9*bank +: 9]  <= (load_bank_0 == bank) ? load_address_0 : load_address_1;
          work_p0_din[32*bank +: 32] <= (load_bank_0 == bank) ? load_value_0 : load_value_1;
        end else begin
          work_p0_din[32*bank +: 32] <= result[32*write_slot +: 32];
          if (write_slot == 2'd0)
            work_p0_addr[9*bank +: 9] <= c11_address_0;
          else if (write_slot == 2'd1)
            work_p0_addr[9*bank +: 9] <= c11_address_1;
          else if (write_slot == 2'd2)
            work_p0_addr[9*bank +: 9] <= c11_address_2;
          else
            work_p0_addr[9*bank +: 9] <= c11_address_3;
        end
      end

      // Port 0 faces away from the channel, so the write is registered
      // once beside the engine (c12) and again at the pins (c13)
      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          work_p0_pin_csb[bank] <= 1'b1;
        else
          work_p0_pin_csb[bank] <= work_p0_csb[bank];
      end

      always @(posedge core_clk) begin
        work_p0_pin_addr[9*bank +: 9]  <= work_p0_addr[9*bank +: 9];
        work_p0_pin_din[32*bank +: 32] <= work_p0_din[32*bank +: 32];
      end
    end
  endgenerate

  // Port 0 only writes
  assign work0_p0_csb   = work_p0_pin_csb[0];
  assign work1_p0_csb   = work_p0_pin_csb[1];
  assign work2_p0_csb   = work_p0_pin_csb[2];
  assign work3_p0_csb   = work_p0_pin_csb[3];
  assign work0_p0_web   = 1'b0;
  assign work1_p0_web   = 1'b0;
  assign work2_p0_web   = 1'b0;
  assign work3_p0_web   = 1'b0;
  assign work0_p0_wmask = 4'hf;
  assign work1_p0_wmask = 4'hf;
  assign work2_p0_wmask = 4'hf;
  assign work3_p0_wmask = 4'hf;
  assign work0_p0_addr  = work_p0_pin_addr[8:0];
  assign work1_p0_addr  = work_p0_pin_addr[17:9];
  assign work2_p0_addr  = work_p0_pin_addr[26:18];
  assign work3_p0_addr  = work_p0_pin_addr[35:27];
  assign work0_p0_din   = work_p0_pin_din[31:0];
  assign work1_p0_din   = work_p0_pin_din[63:32];
  assign work2_p0_din   = work_p0_pin_din[95:64];
  assign work3_p0_din   = work_p0_pin_din[127:96];

  // --------------------------------------------------------------------------
  // Block floating point flags
  // --------------------------------------------------------------------------

  wire [1:0] pass_flags = range_flags(result[31:29], result[15:13]) | range_flags(result[63:61], result[47:45]) |
                          range_flags(result[95:93], result[79:77]) | range_flags(result[127:125], result[111:109]);
  wire [1:0] load_flags = range_flags(load_data_0[31:29], load_data_0[15:13]) | range_flags(load_data_1[31:29], load_data_1[15:13]);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flag13 <= 1'b0;
      flag14 <= 1'b0;
    end else if (ld_start | pass_latch) begin
      flag13 <= 1'b0;
      flag14 <= 1'b0;
    end else begin
      flag13 <= flag13 | (c11_valid & pass_flags[0]) | (load_valid & load_flags[0]);
      flag14 <= flag14 | (c11_valid & pass_flags[1]) | (load_valid & load_flags[1]);
    end
  end

endmodule
