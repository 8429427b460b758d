// Read port of the slice.
// A request is registered, reads its bank and scale memory in the next cycle,
// passes a registered one-hot AND-OR mux and leaves through the return
// register, so rt_valid follows rq_valid by exactly four cycles. Reads never
// wait: they have priority at every memory.
module tbc_slice_read_port (
    input  wire          clk,
    input  wire          clk_read,
    input  wire          test_enable,
    input  wire          rst_n,

    input  wire          rq_valid,
    input  wire [10:0]   rq_addr,
    input  wire [7:0]    rq_channel,
    input  wire [2:0]    rq_block,

    output wire [7:0]    bank_read,
    output wire [7:0]    bank_row,
    input  wire [1023:0] bank_data,

    output wire [1:0]    scale_read,
    output wire [7:0]    scale_addr,
    input  wire [63:0]   scale_data0,
    input  wire [63:0]   scale_data1,

    output reg           rt_valid,
    output reg  [127:0]  rt_data,
    output reg  [15:0]   rt_scale,

    output wire          busy
);

    reg          request_valid;
    reg  [7:0]   request_bank;
    reg  [7:0]   request_row;
    reg  [7:0]   request_channel;
    reg  [2:0]   request_block;

    reg          access_valid;
    reg  [7:0]   bank_select;
    reg  [7:0]   lane_select;
    reg          mux_valid;
    reg  [127:0] mux_data;
    reg  [15:0]  mux_scale;

    // request register
    always @(posedge clk) begin
        if (!rst_n)
            request_valid <= 1'b0;
        else
            request_valid <= rq_valid;
    end

    // Pure data, qualified by request_valid. The bank is decoded ahead of
    // the register because the write queue compares against it.
    always @(posedge clk) begin
        request_bank <= 8'd1 << rq_addr[2:0];
        request_row <= rq_addr[10:3];
        request_channel <= rq_channel;
        request_block <= rq_block;
    end

    // bank and scale memory reads
    wire [7:0] lane_decode = 8'd1 << request_channel[2:0];

    assign bank_read = request_valid ? request_bank : 8'd0;
    assign bank_row = request_row;
    assign scale_read[0] = request_valid && !request_channel[2];
    assign scale_read[1] = request_valid && request_channel[2];
    assign scale_addr = {request_block, request_channel[7:3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            mux_valid <= 1'b0;
            rt_valid <= 1'b0;
        end else begin
            access_valid <= request_valid;
            mux_valid <= access_valid;
            rt_valid <= mux_valid;
        end
    end

    // Pure data, qualified by access_valid
    always @(posedge clk_read) begin
        bank_select <= request_bank;
        lane_select <= lane_decode;
    end

    // read mux, one-hot AND-OR
    wire [127:0] scale_lanes = {scale_data1, scale_data0};
    reg  [127:0] word_or;
    reg  [15:0]  scale_or;
    integer      b;

    always @(*) begin
        word_or = 128'd0;
        for (b = 0; b < 8; b = b + 1)
            word_or = word_or | (bank_data[128*b +: 128] & {128{bank_select[b]}});
        scale_or = 16'd0;
        for (b = 0; b < 8; b = b + 1)
            scale_or = scale_or | (scale_lanes[16*b +: 16] & {16{lane_select[b]}});
    end

    // mux and return registers, pure data qualified by mux_valid and rt_valid
    // A read comes at most once in four cycles, so each register takes an
    // edge only in the cycle of its read, through a gate of its own.
    wire clk_mux;
    wire clk_return;

    tbc_clock_gate u_gate_mux (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (test_enable),
        .gated_clk   (clk_mux)
    );

    tbc_clock_gate u_gate_return (
        .clk         (clk),
        .enable      (mux_valid),
        .test_enable (test_enable),
        .gated_clk   (clk_return)
    );

    always @(posedge clk_mux) begin
        mux_data <= word_or;
        mux_scale <= scale_or;
    end

    always @(posedge clk_return) begin
        rt_data <= mux_data;
        rt_scale <= mux_scale;
    end

    assign busy = request_valid || access_valid || mux_valid;

endmodule
