// ----------------------------------------------------------------------------
// permute_unit.v  Rader load from capture to working banks
// ----------------------------------------------------------------------------

module permute_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        job_short,

    input  wire        permute_start,
    input  wire        permute_ant,
    input  wire [1:0]  permute_region,

    output reg         load_req,
    output reg         load_ant,
    output reg  [1:0]  load_region,
    output reg  [9:0]  load_entry0,
    output reg  [9:0]  load_entry1,
    input  wire        load_issue,
    input  wire        load_data_valid,
    input  wire [31:0] load_data0,
    input  wire [31:0] load_data1,
    output reg         load_done,

    output reg         ld_start,
    output reg         ld_valid,
    output reg  [10:0] ld_idx0,
    output reg  [31:0] ld_data0,
    output reg  [10:0] ld_idx1,
    output reg  [31:0] ld_data1,

    output reg  [31:0] ld_x0,
    output wire [25:0] ld_dc_i,
    output wire [25:0] ld_dc_q
);

    // ========================================================================
    // Sequence constants
    // ========================================================================

    // g is 837 (that is -2) for N 839 and 2 for N 139, and g^2 = 4 for both.
    wire [11:0] n_one      = job_short ? 12'd139 : 12'd839;
    wire [11:0] n_two      = job_short ? 12'd278 : 12'd1678;
    wire [11:0] n_three    = job_short ? 12'd417 : 12'd2517;
    wire  [9:0] root       = job_short ? 10'd2 : 10'd837;
    wire  [8:0] last_pair  = job_short ? 9'd68 : 9'd418;
    wire [10:0] last_index = job_short ? 11'd136 : 11'd836;

    // ========================================================================
    // Address recurrence
    // ========================================================================

    reg        sending;
    reg        send_first;
    reg  [9:0] even_power;
    reg  [9:0] odd_power;
    reg  [8:0] pair;
    reg  [2:0] credits;

    // v * 4 mod N for v in 1 .. N-1, with the three subtractions in parallel
    function [9:0] times4;
        input [9:0]  value;
        input [11:0] n1;
        input [11:0] n2;
        input [11:0] n3;
        reg   [11:0] scaled;
        begin
            scaled = {value, 2'b00};
            if (scaled >= n3)
                times4 = scaled[9:0] - n3[9:0];
            else if (scaled >= n2)
                times4 = scaled[9:0] - n2[9:0];
            else if (scaled >= n1)
                times4 = scaled[9:0] - n1[9:0];
            else
                times4 = scaled[9:0];
        end
    endfunction

    wire [9:0] even_next = times4(even_power, n_one, n_two, n_three);
    wire [9:0] odd_next  = times4(odd_power, n_one, n_two, n_three);

    // Four credits match the four request slots in capture_unit.
    wire send = sending & ((credits != 3'd0) | load_issue);

    wire [9:0] even_entry = job_short ? {load_region, even_power[7:0]} : even_power;
    wire [9:0] odd_entry  = job_short ? {load_region, odd_power[7:0]} : odd_power;
    wire [9:0] zero_entry = job_short ? {load_region, 8'd0} : 10'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            send_first <= 1'b0;
            even_power <= 10'd1;
            odd_power <= 10'd1;
            pair <= 9'd0;
            credits <= 3'd4;
            load_req <= 1'b0;
            load_ant <= 1'b0;
            load_region <= 2'd0;
        end else begin
            credits <= credits - {2'd0, send} + {2'd0, load_issue};
            load_req <= send;

            // x[0] first, then pairs a[2t], a[2t+1]
            if (permute_start) begin
                sending <= 1'b1;
                send_first <= 1'b1;
                even_power <= 10'd1;
                odd_power <= root;
                pair <= 9'd0;
                load_ant <= permute_ant;
                load_region <= permute_region;
            end else if (send & send_first) begin
                send_first <= 1'b0;
            end else if (send) begin
                even_power <= even_next;
                odd_power <= odd_next;
                pair <= pair + 9'd1;
                if (pair == last_pair)
                    sending <= 1'b0;
            end
        end
    end

    // x[0] is read on both ports, and the second copy is ignored.
    always @(posedge clk) begin
        if (send) begin
            load_entry0 <= send_first ? zero_entry : even_entry;
            load_entry1 <= send_first ? zero_entry : odd_entry;
        end
    end

    // ========================================================================
    // Engine load port
    // ========================================================================

    reg        expect_first;
    reg [10:0] index;

    wire first_data = load_data_valid & expect_first;
    wire pair_data  = load_data_valid & ~expect_first;
    wire last_data  = pair_data & (index == last_index);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_first <= 1'b0;
            index <= 11'd0;
            ld_start <= 1'b0;
            ld_valid <= 1'b0;
        end else begin
            ld_start <= permute_start;
            ld_valid <= pair_data;
            if (permute_start) begin
                expect_first <= 1'b1;
                index <= 11'd0;
            end else if (first_data) begin
                expect_first <= 1'b0;
            end else if (pair_data) begin
                index <= index + 11'd2;
            end
        end
    end

    always @(posedge clk) begin
        ld_idx0 <= index;
        ld_idx1 <= {index[10:1], 1'b1};
        ld_data0 <= load_data0;
        ld_data1 <= load_data1;
        if (first_data)
            ld_x0 <= load_data0;
    end

    // ========================================================================
    // DC sum
    // ========================================================================

    reg        sum_valid;
    reg        sum_last;
    reg        carry_last;
    reg [16:0] pair_sum_i;
    reg [16:0] pair_sum_q;

    wire [15:0] second_i = first_data ? 16'd0 : load_data1[31:16];
    wire [15:0] second_q = first_data ? 16'd0 : load_data1[15:0];

    always @(posedge clk) begin
        pair_sum_i <= {load_data0[31], load_data0[31:16]} + {second_i[15], second_i};
        pair_sum_q <= {load_data0[15], load_data0[15:0]} + {second_q[15], second_q};
    end

    // The 26-bit sums are kept as 13-bit halves with the low carry added to
    // the high half one cycle later, so no stage holds a 26-bit carry chain.
    reg [12:0] dc_low_i;
    reg [12:0] dc_low_q;
    reg        dc_carry_i;
    reg        dc_carry_q;
    reg [12:0] dc_upper_i;
    reg [12:0] dc_upper_q;
    reg [12:0] dc_high_i;
    reg [12:0] dc_high_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_last <= 1'b0;
            carry_last <= 1'b0;
            load_done <= 1'b0;
            dc_low_i <= 13'd0;
            dc_low_q <= 13'd0;
            dc_carry_i <= 1'b0;
            dc_carry_q <= 1'b0;
            dc_upper_i <= 13'd0;
            dc_upper_q <= 13'd0;
            dc_high_i <= 13'd0;
            dc_high_q <= 13'd0;
        end else begin
            sum_valid <= load_data_valid;
            sum_last <= last_data;
            carry_last <= sum_valid & sum_last;
            load_done <= carry_last;

            // low halves and carries
            if (permute_start) begin
                dc_low_i <= 13'd0;
                dc_low_q <= 13'd0;
                dc_carry_i <= 1'b0;
                dc_carry_q <= 1'b0;
                dc_upper_i <= 13'd0;
                dc_upper_q <= 13'd0;
            end else if (sum_valid) begin
                {dc_carry_i, dc_low_i} <= {1'b0, dc_low_i} + {1'b0, pair_sum_i[12:0]};
                {dc_carry_q, dc_low_q} <= {1'b0, dc_low_q} + {1'b0, pair_sum_q[12:0]};
                dc_upper_i <= {{9{pair_sum_i[16]}}, pair_sum_i[16:13]};
                dc_upper_q <= {{9{pair_sum_q[16]}}, pair_sum_q[16:13]};
            end else begin
                dc_carry_i <= 1'b0;
                dc_carry_q <= 1'b0;
                dc_upper_i <= 13'd0;
                dc_upper_q <= 13'd0;
            end

            // high halves
            if (permute_start) begin
                dc_high_i <= 13'd0;
                dc_high_q <= 13'd0;
            end else begin
                dc_high_i <= dc_high_i + dc_upper_i + {12'd0, dc_carry_i};
                dc_high_q <= dc_high_q + dc_upper_q + {12'd0, dc_carry_q};
            end
        end
    end

    assign ld_dc_i = {dc_high_i, dc_low_i};
    assign ld_dc_q = {dc_high_q, dc_low_q};

endmodule
