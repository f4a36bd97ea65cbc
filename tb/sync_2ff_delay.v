// ----------------------------------------------------------------------------
// sync_2ff_delay.v  Two-flop synchronizer with a wire delay ahead of it
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Stands in for rtl/sync_2ff.v in unit benches. DELAY models the routed
// path from the launching flop, which the harness sets per instance.
module sync_2ff #(
    parameter real DELAY = 0.0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

wire d_late;

assign #(DELAY) d_late = d;

reg stage1;
reg stage2;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
    end else begin
        stage1 <= d_late;
        stage2 <= stage1;
    end
end

assign q = stage2;

endmodule
