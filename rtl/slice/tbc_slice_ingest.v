// Ingest stage of the slice.
// We register every beat, track its channel number from in_user and decide
// whether it belongs to a captured spectrum. The capture starts at the first
// start of spectrum from the cycle in which the port register holds
// cfg_start and ends with the spectrum under way when it holds cfg_stop. A
// start of spectrum at any other channel sets the sticky alignment error,
// restarts the count and cuts the current spectrum short. Every spectrum
// begins at channel 0, so the channels that a block or the capture has
// reached are those up to the highest one received, and a beat above it is
// the channel's first of the block or of the capture.
module tbc_slice_ingest (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    output reg         in_ready,
    input  wire [63:0] in_data,
    input  wire        in_user,

    input  wire        cfg_start,
    input  wire        cfg_stop,
    input  wire [3:0]  cfg_scale,
    input  wire        cfg_clear_error,

    output reg         beat_valid,
    output reg  [63:0] beat_data,

    output wire        acc_read,
    output wire [7:0]  acc_read_channel,

    output reg         ingest_known,
    output reg         ingest_capture,
    output reg  [7:0]  ingest_channel,
    output reg         ingest_start,
    output reg         ingest_first,
    output reg         ingest_end_before,
    output reg         ingest_end_after,
    output reg         ingest_block_first,
    output reg         ingest_block_last,
    output reg         ingest_sum_restart,
    output reg         ingest_block_initial,
    output reg  [2:0]  ingest_slot,

    output reg  [3:0]  initial_scale,
    output wire        capture_active,
    output reg         st_align_error
);

    reg        beat_user;
    reg        start_request;
    reg        stop_request;
    reg        clear_request;
    reg  [3:0] scale_request;

    reg        locked;
    reg  [7:0] channel_count;

    reg        armed;
    reg        capturing;
    reg        stopping;
    reg        in_spectrum;
    reg  [7:0] spectrum_count;
    reg        later_block;
    reg  [7:0] block_reach;
    reg  [7:0] capture_reach;

    // port registers
    always @(posedge clk) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
            beat_valid <= 1'b0;
            start_request <= 1'b0;
            stop_request <= 1'b0;
            clear_request <= 1'b0;
        end else begin
            in_ready <= 1'b1;
            beat_valid <= in_valid && in_ready;
            start_request <= cfg_start;
            stop_request <= cfg_stop;
            clear_request <= cfg_clear_error;
        end
    end

    // Pure data, qualified by beat_valid and start_request
    always @(posedge clk) begin
        beat_user <= in_user;
        beat_data <= in_data;
        scale_request <= cfg_scale;
    end

    // channel tracking
    wire [7:0] channel = beat_user ? 8'd0 : channel_count;
    wire       known = beat_valid && (locked || beat_user);
    wire       spectrum_start = known && (channel == 8'd0);
    wire       misaligned = beat_valid && beat_user && locked && (channel_count != 8'd0);

    // The first in_user after reset locks the count without an error, since
    // the stream may have been anywhere in a spectrum when the reset ended.
    always @(posedge clk) begin
        if (!rst_n) begin
            locked <= 1'b0;
            channel_count <= 8'd0;
        end else if (beat_valid) begin
            locked <= locked || beat_user;
            channel_count <= channel + 8'd1;
        end
    end

    // capture decisions
    // A start of spectrum in the cycle of start_request already begins the
    // capture, as one in the cycle of stop_request already ends it, so the
    // slices act on exactly the beats after the capture control's point.
    wire arm_now = start_request && !armed && !capturing;
    wire stop_seen = stopping || stop_request;
    wire begin_capture = spectrum_start && (armed || arm_now) && !stop_request;
    wire continue_capture = spectrum_start && capturing && !stop_seen;
    wire capture_spectrum = begin_capture || continue_capture;
    wire end_before = spectrum_start && in_spectrum;
    wire capture_beat = capture_spectrum || (known && !spectrum_start && in_spectrum);
    wire end_after = capture_beat && (channel == 8'd255);
    wire capture_over = capturing && stop_seen && (spectrum_start || end_after);

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
            capturing <= 1'b0;
            stopping <= 1'b0;
            in_spectrum <= 1'b0;
        end else begin
            if (begin_capture || stop_request)
                armed <= 1'b0;
            else if (arm_now)
                armed <= 1'b1;

            if (begin_capture)
                capturing <= 1'b1;
            else if (capture_over)
                capturing <= 1'b0;

            if (begin_capture || capture_over)
                stopping <= 1'b0;
            else if (stop_request && capturing)
                stopping <= 1'b1;

            if (spectrum_start)
                in_spectrum <= capture_spectrum;
            else if (end_after)
                in_spectrum <= 1'b0;
        end
    end

    assign capture_active = armed || capturing;

    always @(posedge clk) begin
        if (!rst_n)
            initial_scale <= 4'd0;
        else if (arm_now)
            initial_scale <= scale_request;
    end

    // spectrum and block position
    wire [7:0] spectrum_next = begin_capture ? 8'd0 : spectrum_count + 8'd1;
    wire [7:0] spectrum_now = capture_spectrum ? spectrum_next : spectrum_count;
    wire       block_advance = continue_capture && (spectrum_count[4:0] == 5'd31);
    wire       later_now = !begin_capture && (later_block || block_advance);

    always @(posedge clk) begin
        if (!rst_n) begin
            spectrum_count <= 8'd0;
            later_block <= 1'b0;
        end else if (capture_spectrum) begin
            spectrum_count <= spectrum_next;
            later_block <= later_now;
        end
    end

    // reach of the block and of the capture
    wire block_restart = begin_capture || block_advance;
    wire block_beyond = block_restart || (channel > block_reach);
    wire capture_beyond = begin_capture || (channel > capture_reach);

    always @(posedge clk) begin
        if (!rst_n) begin
            block_reach <= 8'd0;
            capture_reach <= 8'd0;
        end else if (capture_beat) begin
            if (block_beyond)
                block_reach <= channel;
            if (capture_beyond)
                capture_reach <= channel;
        end
    end

    // accumulator read for the beat
    assign acc_read = capture_beat;
    assign acc_read_channel = channel;

    // beat flags for the datapath
    always @(posedge clk) begin
        if (!rst_n) begin
            ingest_known <= 1'b0;
            ingest_capture <= 1'b0;
            ingest_start <= 1'b0;
            ingest_first <= 1'b0;
            ingest_end_before <= 1'b0;
            ingest_end_after <= 1'b0;
        end else begin
            ingest_known <= known;
            ingest_capture <= capture_beat;
            ingest_start <= capture_spectrum;
            ingest_first <= begin_capture;
            ingest_end_before <= end_before;
            ingest_end_after <= end_after;
        end
    end

    // Pure data, qualified by ingest_known and ingest_capture
    always @(posedge clk) begin
        ingest_channel <= channel;
        ingest_block_first <= spectrum_now[4:0] == 5'd0;
        ingest_block_last <= spectrum_now[4:0] == 5'd31;
        ingest_sum_restart <= block_beyond;
        ingest_block_initial <= !later_now || capture_beyond;
        ingest_slot <= spectrum_now[7:5];
    end

    // alignment error
    always @(posedge clk) begin
        if (!rst_n)
            st_align_error <= 1'b0;
        else if (misaligned)
            st_align_error <= 1'b1;
        else if (clear_request)
            st_align_error <= 1'b0;
    end

endmodule
