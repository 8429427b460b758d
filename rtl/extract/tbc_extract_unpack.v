// Unpack and rescale lanes and the beat assembly register
//
// LANES lanes share the four inputs of a beat. With four lanes a beat passes
// in one cycle. With two or three it takes two phases, and the record
// register holds the beat for both because beats then come at most every
// second cycle. The assembly register collects the lane outputs into the
// finished beat for the output FIFO.
module tbc_extract_unpack #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    // record at cycle 6
    input  wire         record_valid,
    input  wire [31:0]  record,
    input  wire [15:0]  record_scale,
    input  wire [1:0]   record_depth,
    input  wire         record_zero,
    input  wire         record_user,
    input  wire         record_stale,
    input  wire         record_last,

    // finished beat
    output reg          beat_valid,
    output reg  [127:0] beat_data,
    output reg          beat_read,
    output reg          beat_user,
    output reg          beat_last,

    output wire         busy
);

    localparam PHASES = (LANES >= 4) ? 1 : 2;
    localparam LAST_PHASE = (PHASES == 2) ? 1'b1 : 1'b0;

    // phase of the record
    reg record_second;

    always @(posedge clk) begin
        if (!rst_n)
            record_second <= 1'b0;
        else
            record_second <= record_valid & (PHASES == 2);
    end

    wire op_valid = record_valid | record_second;
    wire op_phase = record_second;

    // lanes
    wire [32*LANES-1:0] lane_sample;

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane
            localparam FIRST = i;
            localparam SECOND = (LANES + i < 4) ? LANES + i : i;
            localparam [1:0] FIRST_INDEX = FIRST[1:0];
            localparam [1:0] SECOND_INDEX = SECOND[1:0];

            tbc_extract_lane u_lane (
                .clk      (clk),
                .record   (record),
                .depth    (record_depth),
                .index    (op_phase ? SECOND_INDEX : FIRST_INDEX),
                .scale    (record_scale),
                .sample_i (lane_sample[32*i +: 16]),
                .sample_q (lane_sample[32*i + 16 +: 16])
            );
        end
    endgenerate

    // product stage, cycle 7
    reg lane_valid;
    reg lane_phase;
    reg lane_zero;
    reg lane_stale;
    reg lane_user;
    reg lane_last;

    always @(posedge clk) begin
        if (!rst_n)
            lane_valid <= 1'b0;
        else
            lane_valid <= op_valid;
    end

    // fields valid with lane_valid
    always @(posedge clk) begin
        lane_phase <= op_phase;
        lane_zero <= record_zero;
        lane_stale <= record_stale && !record_zero;
        lane_user <= record_user;
        lane_last <= record_last;
    end

    // Assembly, cycle 8, data only. Input j comes from lane j mod LANES in
    // phase j / LANES.
    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : input_slot
            localparam SOURCE = j % LANES;
            localparam PHASE = (j >= LANES) ? 1'b1 : 1'b0;

            always @(posedge clk) begin
                if (lane_valid && lane_phase == PHASE) begin
                    if (lane_zero || lane_stale)
                        beat_data[32*j +: 32] <= 32'd0;
                    else
                        beat_data[32*j +: 32] <= lane_sample[32*SOURCE +: 32];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= lane_valid & (lane_phase == LAST_PHASE);
    end

    always @(posedge clk) begin
        beat_read <= !lane_zero;
        beat_user <= lane_user || lane_stale;
        beat_last <= lane_last;
    end

    assign busy = record_second | lane_valid | beat_valid;

endmodule
