// ----------------------------------------------------------------------------
// output_unit.v  Natural-order bin readout with tags
// ----------------------------------------------------------------------------

module output_unit (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        job_short,
  input  wire [5:0]  cfg_kshift,

  input  wire        ou_start,
  input  wire        ou_ant,
  input  wire [2:0]  ou_occ,
  output reg         ou_done,

  input  wire [5:0]  eng_exponent,
  input  wire [31:0] ld_x0,
  input  wire [25:0] ld_dc_i,
  input  wire [25:0] ld_dc_q,

  output reg         rd_req,
  output wire [10:0] rd_idx,
  input  wire [31:0] rd_data,
  input  wire        rd_data_valid,

  output wire        wr_en,
  output wire [43:0] wr_data,
  input  wire        wr_full,
  input  wire        wr_closed
);

  // Bins in flight from issue to the buffer, plus the buffer itself. The
  // round trip is 11 cycles, so 12 credits keep one bin per cycle going.
  localparam        DEPTH        = 12;
  localparam [3:0]  DEPTH_CREDIT = 4'd12;
  localparam        TOKEN_STAGES = 8;

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] SETUP = 3'd1;
  localparam [2:0] ALIGN = 3'd2;
  localparam [2:0] RUN   = 3'd3;
  localparam [2:0] ABORT = 3'd4;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function [17:0] saturate_18;
    input [43:0] value;
    begin
      if (value[43:17] == {27{1'b0}} || value[43:17] == {27{1'b1}})
        saturate_18 = value[17:0];
      else if (value[43])
        saturate_18 = 18'h20000;
      else
        saturate_18 = 18'h1ffff;
    end
  endfunction

  function [15:0] saturate_16;
    input [18:0] value;
    begin
      if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111)
        saturate_16 = value[15:0];
      else if (value[18])
        saturate_16 = 16'h8000;
      else
        saturate_16 = 16'h7fff;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Antenna state
  // --------------------------------------------------------------------------

  reg  [2:0]  state;
  reg         tag_ant;
  reg  [2:0]  tag_occ;
  reg  [5:0]  tag_exponent;
  reg         short_format;
  reg  [7:0]  shift_total;
  reg  [31:0] x0;
  reg  [25:0] dc_i;
  reg  [25:0] dc_q;
  reg  [2:0]  align_step;
  reg  [9:0]  issue_bin;
  reg         issue_over;
  reg  [3:0]  credits_used;
  reg  [3:0]  count;

  wire [9:0]  last_bin    = short_format ? 10'd138 : 10'd838;
  wire        issue       = (state == RUN) & ~issue_over & (credits_used != DEPTH_CREDIT);
  wire        in_flight   = (credits_used != count);
  reg         pop_last;

  always @(posedge core_clk) begin
    if (ou_start && state == IDLE) begin
      tag_ant      <= ou_ant;
      tag_occ      <= ou_occ;
      tag_exponent <= eng_exponent;
      short_format <= job_short;
      shift_total  <= {2'd0, eng_exponent} + {{2{cfg_kshift[5]}}, cfg_kshift};
      x0           <= ld_x0;
      dc_i         <= ld_dc_i;
      dc_q         <= ld_dc_q;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state      <= IDLE;
      ou_done    <= 1'b0;
      align_step <= 3'd0;
      issue_bin  <= 10'd0;
      issue_over <= 1'b0;
    end else begin
      ou_done <= 1'b0;
      case (state)
        IDLE : begin
          if (ou_start)
            state <= SETUP;
          align_step <= 3'd0;
          issue_bin  <= 10'd0;
          issue_over <= 1'b0;
        end
        SETUP : begin
          state <= ALIGN;
        end
        ALIGN : begin
          align_step <= align_step + 3'd1;
          if (align_step == 3'd6)
            state <= RUN;
        end
        RUN : begin
          if (issue) begin
            issue_bin  <= issue_bin + 10'd1;
            issue_over <= (issue_bin == last_bin);
          end
          if (pop_last) begin
            ou_done <= 1'b1;
            state   <= IDLE;
          end
        end
        default : begin
          if (!in_flight) begin
            ou_done <= 1'b1;
            state   <= IDLE;
          end
        end
      endcase

      // The fronthaul side is being reset: drop the rest of the antenna
      if (wr_closed && state != IDLE && state != ABORT)
        state <= ABORT;
    end
  end

  // --------------------------------------------------------------------------
  // Alignment of x[0] and the DC sum
  // --------------------------------------------------------------------------

  // Four values pass one per cycle: DC I, DC Q, x[0] I, x[0] Q. A right
  // shift beyond 26 or a left shift beyond 18 gives the same rounded or
  // saturated result, so both amounts are clamped.
  reg         align_right;
  reg  [4:0]  right_amount;
  reg  [4:0]  left_amount;

  wire [7:0]  shift_less_one = shift_total - 8'd1;
  wire [7:0]  shift_negated  = 8'd0 - shift_total;

  always @(posedge core_clk) begin
    if (state == SETUP) begin
      align_right  <= ~shift_total[7] & (shift_total != 8'd0);
      right_amount <= (shift_less_one > 8'd26) ? 5'd26 : shift_less_one[4:0];
      left_amount  <= (~shift_total[7]) ? 5'd0 : (shift_negated > 8'd18) ? 5'd18 : shift_negated[4:0];
    end
  end

  wire [25:0] align_input = (align_step == 3'd0) ? dc_i :
                            (align_step == 3'd1) ? dc_q :
                            (align_step == 3'd2) ? {{10{x0[31]}}, x0[31:16]} :
                                                   {{10{x0[15]}}, x0[15:0]};
  wire signed [43:0] align_wide = {{18{align_input[25]}}, align_input};

  reg  signed [43:0] align_shifted;
  reg  signed [43:0] align_rounded;
  reg  [1:0]         align_index [0:1];
  reg  [25:0]        right_sum;

  always @(posedge core_clk) begin
    if (align_right)
      align_shifted <= align_wide >>> right_amount;
    else
      align_shifted <= align_wide <<< left_amount;
    align_index[0] <= align_step[1:0];
    align_index[1] <= align_index[0];
  end

  always @(*) begin
    right_sum = align_shifted[26:1] + {25'd0, align_shifted[0]};
  end

  always @(posedge core_clk) begin
    if (align_right)
      align_rounded <= {{18{right_sum[25]}}, right_sum};
    else
      align_rounded <= align_shifted;
  end

  reg  [15:0] bin0_i;
  reg  [15:0] bin0_q;
  reg  [17:0] x0_aligned_i;
  reg  [17:0] x0_aligned_q;
  wire [17:0] rounded_18 = saturate_18(align_rounded);
  wire [15:0] rounded_16 = (rounded_18[17:15] == 3'b000 || rounded_18[17:15] == 3'b111) ? rounded_18[15:0] :
                           rounded_18[17] ? 16'h8000 : 16'h7fff;

  always @(posedge core_clk) begin
    if (state == ALIGN && align_step >= 3'd2 && align_step <= 3'd5) begin
      if (align_index[1] == 2'd0)
        bin0_i <= rounded_16;
      if (align_index[1] == 2'd1)
        bin0_q <= rounded_16;
      if (align_index[1] == 2'd2)
        x0_aligned_i <= rounded_18;
      if (align_index[1] == 2'd3)
        x0_aligned_q <= rounded_18;
    end
  end

  // --------------------------------------------------------------------------
  // Bin issue and point lookup
  // --------------------------------------------------------------------------

  // {valid, dc, last}
  reg [2:0] token [0:TOKEN_STAGES-1];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      token[0] <= 3'd0;
      rd_req   <= 1'b0;
    end else begin
      token[0] <= {issue, issue_bin == 10'd0, issue_bin == last_bin};
      rd_req   <= token[0][2] & ~token[0][1];
    end
  end

  genvar stage;
  generate
    for (stage = 1; stage < TOKEN_STAGES; stage = stage + 1) begin : token_delay
      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          token[stage] <= 3'd0;
        else
          token[stage] <= token[stage-1];
      end
    end
  endgenerate

  wire [9:0] point;

  discrete_log_table u_discrete_log_table (
    .clk          (core_clk),
    .short_format (short_format),
    .bin          (issue_bin),
    .point        (point)
  );

  assign rd_idx = {1'b0, point};

  // --------------------------------------------------------------------------
  // Returned points, x[0] added
  // --------------------------------------------------------------------------

  reg  [31:0] return_data;
  reg         return_valid;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      return_valid <= 1'b0;
    else
      return_valid <= rd_data_valid;
  end

  always @(posedge core_clk) begin
    return_data <= rd_data;
  end

  wire [2:0] arrival = token[TOKEN_STAGES-1];

  reg         sum_valid;
  reg         sum_dc;
  reg         sum_last;
  reg  [18:0] sum_i;
  reg  [18:0] sum_q;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= arrival[2] & (arrival[1] | return_valid);
  end

  always @(posedge core_clk) begin
    sum_dc   <= arrival[1];
    sum_last <= arrival[0];
    sum_i    <= {{3{return_data[31]}}, return_data[31:16]} + {x0_aligned_i[17], x0_aligned_i};
    sum_q    <= {{3{return_data[15]}}, return_data[15:0]} + {x0_aligned_q[17], x0_aligned_q};
  end

  wire [31:0] bin_value = sum_dc ? {bin0_i, bin0_q} : {saturate_16(sum_i), saturate_16(sum_q)};

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  // {first, last, data}
  reg  [33:0] entry [0:DEPTH-1];
  wire        pop  = (count != 4'd0) & ~wr_full & ~wr_closed & (state == RUN);
  wire        push = sum_valid;

  always @(*) begin
    pop_last = pop & entry[0][32];
  end

  wire [3:0] push_slot = count - {3'd0, pop};

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH - 1; slot = slot + 1) begin : buffer
      always @(posedge core_clk) begin
        if (push && push_slot == slot)
          entry[slot] <= {sum_dc, sum_last, bin_value};
        else if (pop)
          entry[slot] <= entry[slot+1];
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (push && push_slot == DEPTH - 1)
      entry[DEPTH-1] <= {sum_dc, sum_last, bin_value};
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count        <= 4'd0;
      credits_used <= 4'd0;
    end else if (state == ABORT && !in_flight) begin
      count        <= 4'd0;
      credits_used <= 4'd0;
    end else begin
      count        <= count + {3'd0, push} - {3'd0, pop};
      credits_used <= credits_used + {3'd0, issue} - {3'd0, pop};
    end
  end

  assign wr_en   = pop;
  assign wr_data = {entry[0][33], entry[0][32], tag_ant, tag_occ, tag_exponent, entry[0][31:0]};

endmodule
