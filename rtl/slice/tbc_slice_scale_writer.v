// Scale memory writer of the slice.
// We collect the scales of four channels into one 64-bit word and queue it
// for scale memory c[2] at {b mod 8, c[7:3]}. A group is written only when a
// spectrum reaches further into it than any earlier spectrum of the block,
// which in full spectra is once per block. A group that a cut spectrum leaves
// short is written with the lanes it has, at the start of spectrum that cut
// it. Each memory has a one-word queue that yields to reads.
module tbc_slice_scale_writer (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        rst_n,

    input  wire        ingest_capture,
    input  wire        ingest_block_first,
    input  wire        ingest_end_before,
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
    reg         cut;
    reg         partial;
    reg  [7:0]  channel_c3;
    reg  [2:0]  slot_c3;
    reg         first_c3;
    reg  [7:0]  reach;
    reg  [8:0]  partial_addr;
    reg  [47:0] lanes;

    reg  [1:0]  queue_valid;
    reg  [7:0]  queue_addr0;
    reg  [63:0] queue_data0;
    reg  [7:0]  queue_addr1;
    reg  [63:0] queue_data1;

    always @(posedge clk) begin
        if (!rst_n) begin
            collect <= 1'b0;
            cut <= 1'b0;
        end else begin
            collect <= ingest_capture;
            cut <= ingest_end_before;
        end
    end

    // Pure data, qualified by collect
    always @(posedge clk) begin
        channel_c3 <= ingest_channel;
        slot_c3 <= ingest_slot;
        first_c3 <= ingest_block_first;
    end

    // Reach of the block, the highest channel that any of its spectra has
    // received. The channel 0 beat of the block's first spectrum restarts it.
    wire [1:0]  lane = channel_c3[1:0];
    wire        block_start = first_c3 && (channel_c3 == 8'd0);
    wire        beyond = collect && (block_start || (channel_c3 > reach));
    wire        group_beyond = collect && (block_start || ({channel_c3[7:2], 2'd3} > reach));
    wire        complete = beyond && (lane == 2'd3);
    wire        cut_push = cut && partial;
    wire        push_bank = cut_push ? partial_addr[0] : channel_c3[2];
    wire [1:0]  push = (complete || cut_push) ? (push_bank ? 2'b10 : 2'b01) : 2'b00;
    wire [7:0]  push_addr = cut_push ? partial_addr[8:1] : {slot_c3, channel_c3[7:3]};
    wire [63:0] push_data = {scale_used, lanes};

    // Lanes, reach and queue words change only while a block first reaches
    // its groups, one spectrum in 32 at full length, so they have a gate of
    // their own.
    wire load = group_beyond || cut_push;
    wire clk_collect;

    tbc_clock_gate u_gate_collect (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (clk_collect)
    );

    always @(posedge clk) begin
        if (!rst_n)
            partial <= 1'b0;
        else if (collect || cut)
            partial <= beyond && (lane != 2'd3);
    end

    // Pure data, qualified by beyond and partial
    always @(posedge clk_collect) begin
        if (beyond) begin
            reach <= channel_c3;
            partial_addr <= {slot_c3, channel_c3[7:2]};
        end
    end

    // Pure data. The lanes above the last one of a short group belong to
    // channels that the block has not received, so whatever they hold is
    // written.
    always @(posedge clk_collect) begin
        if (group_beyond && (lane == 2'd0))
            lanes[15:0] <= scale_used;
        if (group_beyond && (lane == 2'd1))
            lanes[31:16] <= scale_used;
        if (group_beyond && (lane == 2'd2))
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

    assign busy = collect || cut || (queue_valid != 2'b00);

    // assertions
    always @(posedge clk) begin
        if (rst_n)
            assert ((push & queue_valid & ~scale_write) == 2'b00);
    end

endmodule
