// Scale memory writer of the slice.
// During the first spectrum of a block we collect the scales of four
// channels into one 64-bit word and queue it for scale memory c[2] at
// {b mod 8, c[7:3]}. Each memory has a one-word queue that yields to reads.
module tbc_slice_scale_writer (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        rst_n,

    input  wire        ingest_capture,
    input  wire        ingest_block_first,
    input  wire [7:0]  ingest_channel,
    input  wire [2:0]  ingest_slot,

    input  wire [15:0] scale_used,

    input  wire [1:0]  scale_read,

    output wire [1:0]  scale_write,
    output wire [7:0]  scale_write_addr0,
    output wire [63:0] scale_write_data0,
    output wire [7:0]  scale_write_addr1,
    output wire [63:0] scale_write_data1,

    output wire        busy
);

    reg         collect;
    reg  [7:0]  channel_c3;
    reg  [2:0]  slot_c3;
    reg  [47:0] lanes;

    reg  [1:0]  queue_valid;
    reg  [7:0]  queue_addr0;
    reg  [63:0] queue_data0;
    reg  [7:0]  queue_addr1;
    reg  [63:0] queue_data1;

    always @(posedge clk) begin
        if (!rst_n)
            collect <= 1'b0;
        else
            collect <= ingest_capture && ingest_block_first;
    end

    // Pure data, qualified by collect
    always @(posedge clk) begin
        channel_c3 <= ingest_channel;
        slot_c3 <= ingest_slot;
    end

    // lane collection
    wire [1:0]  lane = channel_c3[1:0];
    wire        complete = collect && (lane == 2'd3);
    wire [1:0]  push;
    wire [7:0]  push_addr = {slot_c3, channel_c3[7:3]};
    wire [63:0] push_data = {scale_used, lanes};

    assign push[0] = complete && !channel_c3[2];
    assign push[1] = complete && channel_c3[2];

    // Lanes and queue words change only while a block's first spectrum is
    // collected, one spectrum in 32, so they have a gate of their own.
    wire clk_collect;

    tbc_clock_gate u_gate_collect (
        .clk         (clk),
        .enable      (collect),
        .test_enable (test_enable),
        .gated_clk   (clk_collect)
    );

    // Pure data, a word is written only once all four lanes are in
    always @(posedge clk_collect) begin
        if (collect && (lane == 2'd0))
            lanes[15:0] <= scale_used;
        if (collect && (lane == 2'd1))
            lanes[31:16] <= scale_used;
        if (collect && (lane == 2'd2))
            lanes[47:32] <= scale_used;
    end

    // one-word queues
    assign scale_write = queue_valid & ~scale_read;
    assign scale_write_addr0 = queue_addr0;
    assign scale_write_data0 = queue_data0;
    assign scale_write_addr1 = queue_addr1;
    assign scale_write_data1 = queue_data1;

    always @(posedge clk) begin
        if (!rst_n)
            queue_valid <= 2'b00;
        else
            queue_valid <= (queue_valid & ~scale_write) | push;
    end

    // Pure data, qualified by queue_valid
    always @(posedge clk_collect) begin
        if (push[0]) begin
            queue_addr0 <= push_addr;
            queue_data0 <= push_data;
        end
        if (push[1]) begin
            queue_addr1 <= push_addr;
            queue_data1 <= push_data;
        end
    end

    assign busy = collect || (queue_valid != 2'b00);

    // assertions
    always @(posedge clk) begin
        if (rst_n)
            assert ((push & queue_valid & ~scale_write) == 2'b00);
    end

endmodule
