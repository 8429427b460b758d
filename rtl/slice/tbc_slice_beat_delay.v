// Beat delay of the slice.
// The requantizer, the packer and the scale memory writer see each beat three
// cycles after the power estimator does. A channel can come back 3 to 5
// cycles after its visit in a block's last spectrum, before that visit's pick
// is in the accumulator file, so while the beat waits here we take the scale
// from the visit that leaves the power estimator's last stage. The nearest
// visit is the last to pass, so it wins.
module tbc_slice_beat_delay (
    input  wire        clk,
    input  wire        clk_ingest,
    input  wire        rst_n,

    input  wire [63:0] beat_data,

    input  wire        ingest_known,
    input  wire        ingest_capture,
    input  wire [7:0]  ingest_channel,
    input  wire        ingest_start,
    input  wire        ingest_first,
    input  wire        ingest_end_before,
    input  wire        ingest_end_after,
    input  wire        ingest_block_first,
    input  wire        ingest_block_initial,
    input  wire [2:0]  ingest_slot,
    input  wire [3:0]  initial_scale,
    input  wire [15:0] file_scale,

    input  wire        power_valid,
    input  wire [7:0]  power_channel,
    input  wire [15:0] write_scale,

    output reg  [63:0] delayed_data,
    output reg         delayed_known,
    output reg         delayed_capture,
    output reg  [7:0]  delayed_channel,
    output reg         delayed_start,
    output reg         delayed_first,
    output reg         delayed_end_before,
    output reg         delayed_end_after,
    output reg         delayed_block_first,
    output reg         delayed_block_initial,
    output reg  [2:0]  delayed_slot,
    output reg  [3:0]  delayed_initial_scale,
    output wire [15:0] delayed_scale,

    output wire        end_pending,
    output wire        busy
);

    reg  [63:0] data_c2;
    reg  [63:0] data_c3;

    reg  [5:0]  flags_c3;
    reg  [5:0]  flags_c4;
    reg  [7:0]  channel_c3;
    reg  [7:0]  channel_c4;
    reg  [4:0]  tags_c3;
    reg  [4:0]  tags_c4;
    reg  [3:0]  initial_c3;
    reg  [3:0]  initial_c4;
    reg  [15:0] scale_c3;
    reg  [15:0] scale_c4;
    reg  [15:0] scale_c5;

    wire [5:0]  flags = {ingest_known, ingest_capture, ingest_start, ingest_first,
                         ingest_end_before, ingest_end_after};
    wire [4:0]  tags = {ingest_block_first, ingest_block_initial, ingest_slot};

    // beat flags
    always @(posedge clk) begin
        if (!rst_n) begin
            flags_c3 <= 6'd0;
            flags_c4 <= 6'd0;
            delayed_known <= 1'b0;
            delayed_capture <= 1'b0;
            delayed_start <= 1'b0;
            delayed_first <= 1'b0;
            delayed_end_before <= 1'b0;
            delayed_end_after <= 1'b0;
        end else begin
            flags_c3 <= flags;
            flags_c4 <= flags_c3;
            {delayed_known, delayed_capture, delayed_start, delayed_first,
             delayed_end_before, delayed_end_after} <= flags_c4;
        end
    end

    assign end_pending = (|flags_c3[1:0]) || (|flags_c4[1:0]) || delayed_end_before || delayed_end_after;
    assign busy = (|flags_c3[5:4]) || (|flags_c4[5:4]) || delayed_known || delayed_capture;

    // Pure data, qualified by the flags
    always @(posedge clk_ingest) begin
        data_c2 <= beat_data;
        data_c3 <= data_c2;
        delayed_data <= data_c3;
        channel_c3 <= ingest_channel;
        channel_c4 <= channel_c3;
        delayed_channel <= channel_c4;
        tags_c3 <= tags;
        tags_c4 <= tags_c3;
        {delayed_block_first, delayed_block_initial, delayed_slot} <= tags_c4;
        initial_c3 <= initial_scale;
        initial_c4 <= initial_c3;
        delayed_initial_scale <= initial_c4;
    end

    // Scale of the beat. A visit 5, 4 or 3 cycles back leaves the power
    // estimator while this beat is in the first, second or third stage.
    wire [15:0] scale_c3_now = (power_valid && (power_channel == channel_c3)) ? write_scale : scale_c3;
    wire [15:0] scale_c4_now = (power_valid && (power_channel == channel_c4)) ? write_scale : scale_c4;

    always @(posedge clk_ingest) begin
        scale_c3 <= file_scale;
        scale_c4 <= scale_c3_now;
        scale_c5 <= scale_c4_now;
    end

    assign delayed_scale = (power_valid && (power_channel == delayed_channel)) ? write_scale : scale_c5;

endmodule
