// Return registers and record select
//
// A beat near the window's edge was checked from D + 2, which holds while
// its slice's writer is at most one spectrum beyond the count. We look at the
// count again once the beat has been read, and the beat goes out missing if
// the slice completed two more spectra since its check, unless a capture
// request came meanwhile (the slices then don't write for 128 cycles).
module tbc_extract_return (
    input  wire         clk,
    input  wire         free_clk,
    input  wire         test_enable,
    input  wire         rst_n,

    input  wire [511:0] rt_data,
    input  wire [63:0]  rt_scale,

    input  wire [7:0]   count_low,
    input  wire [1:0]   epoch_low,
    output wire         epoch_changed,

    // beat description at cycle 4
    input  wire         flight_valid,
    input  wire         flight_zero,
    input  wire         flight_user,
    input  wire         flight_near_edge,
    input  wire [1:0]   flight_count_low,
    input  wire         flight_last,
    input  wire [1:0]   flight_slice,
    input  wire [1:0]   flight_depth,
    input  wire [6:3]   flight_offset,

    // record at cycle 6
    output reg          record_valid,
    output reg  [31:0]  record,
    output reg  [15:0]  record_scale,
    output reg  [1:0]   record_depth,
    output reg          record_zero,
    output reg          record_user,
    output reg          record_stale,
    output reg          record_last,

    output wire         busy
);

    // return registers, cycle 5, data only
    // A slice returns a word at most once in four cycles, and a beat reads
    // only its own slice's register, so each slice's register has a gate
    // of its own that opens for the cycle of its return.
    wire [511:0] returned;
    wire [63:0]  returned_scale;

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            wire        slice_clk;
            reg [127:0] data;
            reg [15:0]  scale;

            tbc_clock_gate u_gate (
                .clk         (free_clk),
                .enable      (flight_valid & (flight_slice == s)),
                .test_enable (test_enable),
                .gated_clk   (slice_clk)
            );

            always @(posedge slice_clk) begin
                data <= rt_data[128 * s +: 128];
                scale <= rt_scale[16 * s +: 16];
            end

            assign returned[128 * s +: 128] = data;
            assign returned_scale[16 * s +: 16] = scale;
        end
    endgenerate

    // Counts at cycle 3 of the read, low bits, and capture requests
    reg [7:0] count_sample;
    reg [1:0] epoch_sample;
    reg [1:0] epoch_before;
    reg [3:0] restart_age;

    // Each capture request moves the epoch up by one (255 to 1 included),
    // which always changes its low two bits, so restart is high in the
    // cycle after the one in which the epoch at the port takes a new value.
    wire restart = epoch_sample != epoch_before;

    always @(posedge free_clk) begin
        if (!rst_n) begin
            epoch_sample <= 2'd0;
            epoch_before <= 2'd0;
            restart_age <= 4'hf;
        end else begin
            epoch_sample <= epoch_low;
            epoch_before <= epoch_sample;
            if (restart)
                restart_age <= 4'd0;
            else if (restart_age != 4'hf)
                restart_age <= restart_age + 4'd1;
        end
    end

    // Pure data, read only by a beat near the edge
    always @(posedge free_clk) begin
        count_sample <= count_low;
    end

    // Steps come at least three cycles apart, so the count gains at most
    // three between the check and cycle 3, and two bits tell the gain.
    wire [1:0] count_now = count_sample[{flight_slice, 1'b0} +: 2];
    wire       gained_two = (count_now - flight_count_low) >= 2'd2;
    wire       restarted = restart || (restart_age != 4'hf);

    reg        beat_valid;
    reg        beat_stale;
    reg        beat_zero;
    reg        beat_user;
    reg        beat_last;
    reg [1:0]  beat_slice;
    reg [1:0]  beat_depth;
    reg [6:3]  beat_offset;

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= flight_valid;
    end

    // beat fields, valid with beat_valid
    always @(posedge clk) begin
        beat_stale <= flight_near_edge && gained_two && !restarted;
        beat_zero <= flight_zero;
        beat_user <= flight_user;
        beat_last <= flight_last;
        beat_slice <= flight_slice;
        beat_depth <= flight_depth;
        beat_offset <= flight_offset;
    end

    // A record is aligned to its own size, so byte 0 of it can sit at any
    // byte of the word, byte 1 only after an even byte and bytes 2 and 3
    // only after a multiple of four bytes.
    wire [127:0] word = returned[{beat_slice, 7'd0} +: 128];
    wire [7:0]   byte0 = word[{beat_offset[6:3], 3'd0} +: 8];
    wire [7:0]   byte1 = word[{beat_offset[6:4], 1'b1, 3'd0} +: 8];
    wire [7:0]   byte2 = word[{beat_offset[6:5], 2'b10, 3'd0} +: 8];
    wire [7:0]   byte3 = word[{beat_offset[6:5], 2'b11, 3'd0} +: 8];

    // record register, cycle 6, fields valid from record_valid on
    always @(posedge clk) begin
        if (!rst_n)
            record_valid <= 1'b0;
        else
            record_valid <= beat_valid;
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            record <= {byte3, byte2, byte1, byte0};
            record_scale <= returned_scale[{beat_slice, 4'd0} +: 16];
            record_depth <= beat_depth;
            record_zero <= beat_zero;
            record_user <= beat_user;
            record_stale <= beat_stale;
            record_last <= beat_last;
        end
    end

    assign busy = beat_valid | record_valid;
    assign epoch_changed = restart;

endmodule
