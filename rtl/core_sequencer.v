// ----------------------------------------------------------------------------
// core_sequencer.v  Occasion and antenna order of the transform
// ----------------------------------------------------------------------------

module core_sequencer (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       queue_valid,
    input  wire       queue_short,
    input  wire [1:0] queue_region,
    input  wire [2:0] queue_occ,
    output reg        queue_pop,

    // format of the occasion in the core, held for both antennas
    output reg        job_short,

    output reg        permute_start,
    output wire       permute_ant,
    output wire [1:0] permute_region,
    input  wire       load_done,

    output reg        eng_start,
    input  wire       eng_done,

    output reg        ou_start,
    output reg        ou_ant,
    output reg  [2:0] ou_occ,
    input  wire       ou_done,

    input  wire       capture_busy,
    output reg        core_busy
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] LOAD    = 2'd1;
    localparam [1:0] ENGINE  = 2'd2;
    localparam [1:0] READOUT = 2'd3;

    reg  [1:0] phase;
    reg        antenna;
    reg  [1:0] region;
    reg  [2:0] occ;

    assign permute_ant    = antenna;
    assign permute_region = region;

    // ========================================================================
    // Phases
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            antenna <= 1'b0;
            region <= 2'd0;
            occ <= 3'd0;
            job_short <= 1'b0;
            queue_pop <= 1'b0;
            permute_start <= 1'b0;
            eng_start <= 1'b0;
            ou_start <= 1'b0;
            ou_ant <= 1'b0;
            ou_occ <= 3'd0;
        end else begin
            queue_pop <= 1'b0;
            permute_start <= 1'b0;
            eng_start <= 1'b0;
            ou_start <= 1'b0;

            case (phase)
                IDLE: begin
                    if (queue_valid) begin
                        queue_pop <= 1'b1;
                        permute_start <= 1'b1;
                        antenna <= 1'b0;
                        job_short <= queue_short;
                        region <= queue_region;
                        occ <= queue_occ;
                        phase <= LOAD;
                    end
                end

                LOAD: begin
                    if (load_done) begin
                        eng_start <= 1'b1;
                        phase <= ENGINE;
                    end
                end

                ENGINE: begin
                    if (eng_done) begin
                        ou_start <= 1'b1;
                        ou_ant <= antenna;
                        ou_occ <= occ;
                        phase <= READOUT;
                    end
                end

                default: begin
                    // The working banks hold one antenna, so the next load
                    // waits for the last bin of this one.
                    if (ou_done) begin
                        if (!antenna) begin
                            antenna <= 1'b1;
                            permute_start <= 1'b1;
                            phase <= LOAD;
                        end else begin
                            phase <= IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // ========================================================================
    // Busy
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            core_busy <= 1'b0;
        else
            core_busy <= capture_busy | queue_valid | (phase != IDLE);
    end

endmodule
