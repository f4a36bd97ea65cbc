// ----------------------------------------------------------------------------
// async_fifo.v  Dual-clock FIFO with Gray pointers
// ----------------------------------------------------------------------------

module async_fifo #(
    parameter WIDTH     = 41,
    parameter ADDR_BITS = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire             wr_closed,
    output reg              wr_link_busy,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_valid,
    output reg              rd_link_busy
);

localparam DEPTH    = 1 << ADDR_BITS;
localparam PTR_BITS = ADDR_BITS + 1;

// A reset of either side runs a four-phase handshake with the other
// side, which clears its own pointer and stays closed while the request
// or its acknowledge is high. No reset clears a flop of the other side.
//
// The pointers have no reset, so a reset never changes a Gray code that the
// other side reads. The side in reset holds its pointer, clears it on its
// own clock once the acknowledge is seen, and drops its request one edge
// later. The crossing bound of one launch period then brings every pointer
// bit to the other side no later than the request's fall.

reg  [WIDTH-1:0]    storage [0:DEPTH-1];

reg  [PTR_BITS-1:0] wr_bin;
reg  [PTR_BITS-1:0] wr_gray;
reg                 wr_request;
reg                 wr_dropping;
reg                 wr_ack;
wire [PTR_BITS-1:0] wr_gray_seen;
wire                wr_request_seen;
wire                wr_ack_seen;

reg  [PTR_BITS-1:0] rd_bin;
reg  [PTR_BITS-1:0] rd_gray;
reg                 rd_request;
reg                 rd_dropping;
reg                 rd_ack;
wire [PTR_BITS-1:0] rd_gray_seen;
wire                rd_request_seen;
wire                rd_ack_seen;

// ----------------------------------------------------------------------------
// Synchronizers
// ----------------------------------------------------------------------------

genvar bit_index;
generate
    for (bit_index = 0; bit_index < PTR_BITS; bit_index = bit_index + 1) begin : gen_pointer_sync
        sync_2ff u_wr_gray_sync (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[bit_index]),
            .q     (wr_gray_seen[bit_index])
        );

        sync_2ff u_rd_gray_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[bit_index]),
            .q     (rd_gray_seen[bit_index])
        );
    end
endgenerate

sync_2ff u_wr_request_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_request),
    .q     (wr_request_seen)
);

sync_2ff u_rd_ack_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ack),
    .q     (rd_ack_seen)
);

sync_2ff u_rd_request_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_request),
    .q     (rd_request_seen)
);

sync_2ff u_wr_ack_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ack),
    .q     (wr_ack_seen)
);

// ----------------------------------------------------------------------------
// Write side
// ----------------------------------------------------------------------------

wire                wr_serving  = rd_request_seen | wr_ack;
wire                wr_restart  = wr_request & rd_ack_seen;
assign              wr_closed   = wr_request | rd_ack_seen | wr_serving;
wire                wr_at_limit = (wr_gray == {~rd_gray_seen[PTR_BITS-1:PTR_BITS-2], rd_gray_seen[PTR_BITS-3:0]});
assign              wr_full     = wr_at_limit & ~wr_closed;
wire                wr_push     = wr_en & ~wr_at_limit & ~wr_closed;
wire [PTR_BITS-1:0] wr_bin_next = wr_bin + 1'b1;

always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
        wr_request   <= 1'b1;
        wr_dropping  <= 1'b0;
        wr_ack       <= 1'b0;
        wr_link_busy <= 1'b1;
    end else begin
        wr_dropping <= wr_restart;
        if (wr_dropping)
            wr_request <= 1'b0;
        wr_ack       <= rd_request_seen;

        // registered copy for the core clock gate control
        wr_link_busy <= wr_closed;
    end
end

// pointer and storage have no reset
always @(posedge wr_clk) begin
    if (wr_serving | wr_restart) begin
        wr_bin  <= {PTR_BITS{1'b0}};
        wr_gray <= {PTR_BITS{1'b0}};
    end else if (wr_push) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
end

always @(posedge wr_clk) begin
    if (wr_push)
        storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
end

// ----------------------------------------------------------------------------
// Read side
// ----------------------------------------------------------------------------

wire                rd_serving  = wr_request_seen | rd_ack;
wire                rd_restart  = rd_request & wr_ack_seen;
wire                rd_closed   = rd_request | wr_ack_seen | rd_serving;
assign              rd_valid    = ~rd_closed & (rd_gray != wr_gray_seen);
wire                rd_pop      = rd_en & rd_valid;
wire [PTR_BITS-1:0] rd_bin_next = rd_bin + 1'b1;

always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
        rd_request   <= 1'b1;
        rd_dropping  <= 1'b0;
        rd_ack       <= 1'b0;
        rd_link_busy <= 1'b1;
    end else begin
        rd_dropping <= rd_restart;
        if (rd_dropping)
            rd_request <= 1'b0;
        rd_ack       <= wr_request_seen;

        // registered copy for the core clock gate control
        rd_link_busy <= rd_closed;
    end
end

// pointer has no reset
always @(posedge rd_clk) begin
    if (rd_serving | rd_restart) begin
        rd_bin  <= {PTR_BITS{1'b0}};
        rd_gray <= {PTR_BITS{1'b0}};
    end else if (rd_pop) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
end

assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

endmodule
