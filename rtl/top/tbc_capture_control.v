// Capture start and stop sequence
//
// CTRL.capture is followed as a level, so a request that arrives while an
// earlier capture is still draining is served once it has drained, and one
// that is still up after a core reset starts a new capture. A request
// increments the epoch, arms the slices and runs the spectrum length unit.
// The slices are then started, and later stopped, at the beat of stream 0's
// channel 128 in a cycle where every stream is at channel 64 or more, so no
// stream has begun the next spectrum yet and every slice takes the same one.
module tbc_capture_control (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       capture,
    input  wire [3:0] initial_scale,

    input  wire [3:0] stream_beat,
    input  wire [3:0] stream_user,

    output wire       length_run,
    input  wire       length_done,

    input  wire [3:0] slice_running,

    output wire       busy,
    output reg  [7:0] epoch,
    output reg  [3:0] scale,
    output reg        arm,
    output reg        start,
    output reg        stop
);

    localparam IDLE       = 3'd0;
    localparam LENGTH     = 3'd1;
    localparam WAIT_START = 3'd2;
    localparam RUNNING    = 3'd3;
    localparam WAIT_STOP  = 3'd4;
    localparam DRAIN      = 3'd5;

    reg [2:0] state;
    reg       capture_level;
    reg [7:0] channel;
    reg       channel_known;
    reg [2:0] settle;

    assign busy       = state != IDLE;
    assign length_run = state == LENGTH;

    // stream 0 channel number
    wire [7:0] beat_channel;

    assign beat_channel = stream_user[0] ? 8'd0 : channel + 8'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            channel       <= 8'd0;
            channel_known <= 1'b0;
        end else if (stream_beat[0] && (channel_known || stream_user[0])) begin
            channel       <= beat_channel;
            channel_known <= 1'b1;
        end
    end

    // Streams 1 to 3: beats since the last start of spectrum, held at 64.
    // Until a stream's first start of spectrum this counts from the reset,
    // which is never more than its channel, so it can only delay a point.
    wire [3:1] stream_far;

    genvar n;

    generate
        for (n = 1; n < 4; n = n + 1) begin : g_stream
            reg [6:0] held_channel;
            wire      far_after_beat;

            assign far_after_beat = !stream_user[n] && (held_channel[6] || &held_channel[5:0]);
            assign stream_far[n] = stream_beat[n] ? far_after_beat : held_channel[6];

            always @(posedge clk) begin
                if (!rst_n) begin
                    held_channel <= 7'd0;
                end else if (stream_beat[n]) begin
                    if (stream_user[n])
                        held_channel <= 7'd0;
                    else if (!held_channel[6])
                        held_channel <= held_channel + 7'd1;
                end
            end
        end
    endgenerate

    // The slices act on the beats after this one, with no cycle between, so
    // none of them can begin a spectrum that this check has not seen.
    wire point;

    assign point = stream_beat[0] && !stream_user[0] && channel_known && channel == 8'd127 && &stream_far;

    // sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            capture_level <= 1'b0;
            epoch         <= 8'd0;
            scale         <= 4'd0;
            arm           <= 1'b0;
            start         <= 1'b0;
            stop          <= 1'b0;
            settle        <= 3'd0;
        end else begin
            capture_level <= capture;
            arm           <= 1'b0;
            start         <= 1'b0;
            stop          <= 1'b0;

            if (settle != 3'd0) begin
                settle <= settle - 3'd1;
            end

            case (state)
                // Epoch 0 stands for no capture, so the count wraps to 1.
                IDLE: begin
                    if (capture_level) begin
                        epoch <= epoch == 8'hff ? 8'd1 : epoch + 8'd1;
                        scale <= initial_scale;
                        arm   <= 1'b1;
                        state <= LENGTH;
                    end
                end

                // A fall before the start abandons the capture, with the
                // new epoch kept. No slice has been started, so none is
                // stopped.
                LENGTH: begin
                    if (!capture_level) begin
                        settle <= 3'd7;
                        state  <= DRAIN;
                    end else if (length_done) begin
                        state <= WAIT_START;
                    end
                end

                WAIT_START: begin
                    if (!capture_level) begin
                        settle <= 3'd7;
                        state  <= DRAIN;
                    end else if (point) begin
                        start <= 1'b1;
                        state <= RUNNING;
                    end
                end

                RUNNING: begin
                    if (!capture_level) begin
                        state <= WAIT_STOP;
                    end
                end

                WAIT_STOP: begin
                    if (point) begin
                        stop   <= 1'b1;
                        settle <= 3'd7;
                        state  <= DRAIN;
                    end
                end

                // st_running answers a stop only after the partition's port
                // registers, so it is ignored for a few cycles.
                DRAIN: begin
                    if (settle == 3'd0 && slice_running == 4'd0) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
