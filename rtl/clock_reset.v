// ----------------------------------------------------------------------------
// clock_reset.v  Core clock gate and domain resets
// ----------------------------------------------------------------------------

module clock_reset (
    input  wire core_clk,
    input  wire smp_clk,
    input  wire fh_clk,
    input  wire pclk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire scan_en,

    input  wire core_soft_reset,
    input  wire fh_soft_reset,

    input  wire core_clk_req,
    input  wire kern_wait,
    input  wire smp_link_busy,
    input  wire fh_link_busy,
    input  wire core_busy,
    input  wire kern_pending,
    input  wire core_link_busy,

    output wire core_gclk,

    output wire p_rst_n,
    output wire smp_rst_n,
    output wire fh_rst_n,
    output wire cap_rst_n,
    output wire eng_rst_n,
    output wire out_rst_n,

    output wire core_up_pclk,
    output wire fh_up_pclk
);

// ----------------------------------------------------------------------------
// Domain reset synchronizers
// ----------------------------------------------------------------------------

wire core_sync_rst_n;

reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (p_rst_n)
);

reset_sync u_smp_reset_sync (
    .clk       (smp_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
);

reset_sync u_fh_reset_sync (
    .clk       (fh_clk),
    .rst_n     (rst_n & ~fh_soft_reset),
    .test_mode (test_mode),
    .rst_n_out (fh_rst_n)
);

// runs on the ungated clock, so the release never waits for the gate
reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n & ~core_soft_reset),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
);

// ----------------------------------------------------------------------------
// Core region release flops
// ----------------------------------------------------------------------------

// One flop per region is placed inside the region, so the released
// reset reaches every core flop within one cycle. The three flops load the
// same value, so keep them apart, or flat synthesis merges them into one.
wire release_clear_n = core_sync_rst_n | test_mode;

reg cap_release;
reg eng_release;
reg out_release;

(* keep *)
always @(posedge core_gclk or negedge release_clear_n) begin
    if (!release_clear_n) begin
        cap_release <= 1'b0;
        eng_release <= 1'b0;
        out_release <= 1'b0;
    end else begin
        cap_release <= 1'b1;
        eng_release <= 1'b1;
        out_release <= 1'b1;
    end
end

assign cap_rst_n = cap_release | test_mode;
assign eng_rst_n = eng_release | test_mode;
assign out_rst_n = out_release | test_mode;

// ----------------------------------------------------------------------------
// Reset states seen in pclk
// ----------------------------------------------------------------------------

// The soft-reset flops are pclk flops, so their assertion is seen at once.
// The release is seen only after the domain's own reset has risen.
wire core_released_seen;
wire fh_released_seen;
reg  fh_released;

always @(posedge fh_clk or negedge fh_rst_n) begin
    if (!fh_rst_n)
        fh_released <= 1'b0;
    else
        fh_released <= 1'b1;
end

sync_2ff u_core_up_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (eng_release),
    .q     (core_released_seen)
);

sync_2ff u_fh_up_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (fh_released),
    .q     (fh_released_seen)
);

assign core_up_pclk = core_released_seen & ~core_soft_reset;
assign fh_up_pclk   = fh_released_seen & ~fh_soft_reset;

// ----------------------------------------------------------------------------
// Root gate control
// ----------------------------------------------------------------------------

wire clk_req_seen;
wire kern_wait_seen;
wire smp_link_seen;
wire fh_link_seen;

sync_2ff u_clk_req_sync (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .d     (core_clk_req),
    .q     (clk_req_seen)
);

sync_2ff u_kern_wait_sync (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .d     (kern_wait),
    .q     (kern_wait_seen)
);

sync_2ff u_smp_link_sync (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .d     (smp_link_busy),
    .q     (smp_link_seen)
);

sync_2ff u_fh_link_sync (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .d     (fh_link_busy),
    .q     (fh_link_seen)
);

wire regions_in_reset = ~(cap_release & eng_release & out_release);

wire gate_request = regions_in_reset
                  | clk_req_seen
                  | kern_wait_seen
                  | smp_link_seen
                  | fh_link_seen
                  | core_busy
                  | kern_pending
                  | core_link_busy;

// The enable is set by the core reset, so the gated clock runs while
// the regions are in reset and for the release flops afterwards.
reg gate_enable;

always @(posedge core_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n)
        gate_enable <= 1'b1;
    else
        gate_enable <= gate_request;
end

clock_gate u_core_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (core_gclk)
);

endmodule
