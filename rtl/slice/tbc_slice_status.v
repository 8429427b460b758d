// Completed-spectrum count and capture status of the slice
//
// The next count is worked out ahead in two registered stages, the low half
// and then the high half with its carry and the wrap bit, so the count can
// step at most once in three cycles. A read can hold back the last word of
// one spectrum until just before that of the next, so completions that come
// closer wait in a small count of their own and are taken in turn.
module tbc_slice_status (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_arm,

    input  wire        spectrum_done,
    input  wire        capture_active,
    input  wire        end_pending,

    output reg  [31:0] st_done,
    output reg         st_wrapped,
    output reg         st_running
);

    localparam PRECOMPUTE_CYCLES = 2;

    reg arm_request;
    reg done_pulse;
    reg [1:0] uncounted;
    reg [PRECOMPUTE_CYCLES-1:0] change_history;

    // port register, and the completion pulse registered ahead of the count
    always @(posedge clk) begin
        if (!rst_n) begin
            arm_request <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            arm_request <= cfg_arm;
            done_pulse <= spectrum_done;
        end
    end

    // next count, low half
    reg [15:0] next_low;
    reg        low_carry;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_low <= 16'd1;
            low_carry <= 1'b0;
        end else begin
            next_low <= st_done[15:0] + 16'd1;
            low_carry <= &st_done[15:0];
        end
    end

    // next count, high half and wrap
    reg [15:0] next_high;
    reg        next_wrap;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_high <= 16'd0;
            next_wrap <= 1'b0;
        end else begin
            next_high <= st_done[31:16] + {15'd0, low_carry};
            next_wrap <= low_carry & (&st_done[31:16]);
        end
    end

    // Completions wait until the count has held for PRECOMPUTE_CYCLES
    // cycles, since only then is the precomputed value right. The reset
    // values already agree.
    wire count_ready = change_history == {PRECOMPUTE_CYCLES{1'b0}};
    wire count_step = count_ready && (done_pulse || uncounted != 2'd0);

    always @(posedge clk) begin
        if (!rst_n || arm_request)
            uncounted <= 2'd0;
        else
            uncounted <= uncounted + {1'b0, done_pulse} - {1'b0, count_step};
    end

    always @(posedge clk) begin
        if (!rst_n)
            change_history <= {PRECOMPUTE_CYCLES{1'b0}};
        else
            change_history <= {change_history[PRECOMPUTE_CYCLES-2:0], arm_request | count_step};
    end

    // done count, wrapping, with a sticky wrap bit
    always @(posedge clk) begin
        if (!rst_n) begin
            st_done <= 32'd0;
            st_wrapped <= 1'b0;
        end else if (arm_request) begin
            st_done <= 32'd0;
            st_wrapped <= 1'b0;
        end else if (count_step) begin
            st_done <= {next_high, next_low};
            if (next_wrap)
                st_wrapped <= 1'b1;
        end
    end

    // running until the last spectrum of a stopped capture is counted
    always @(posedge clk) begin
        if (!rst_n)
            st_running <= 1'b0;
        else
            st_running <= capture_active || end_pending || done_pulse || uncounted != 2'd0;
    end

    // assertions
    always @(posedge clk) begin
        if (rst_n && done_pulse && !count_step)
            assert (uncounted != 2'd3);
    end

endmodule
