// Power estimator of the slice.
// Every captured beat adds I*I + Q*Q of each input to a 12-bit floating-point
// accumulator (exponent in [11:8], mantissa in [7:0]) that the accumulator
// files hold per channel, and a channel's first beat of a block starts the
// sum afresh. The squares take four stages and the update four more (unpack,
// add, leading-one detect, normalize). After a short spectrum a
// channel can come back 3 to 7 cycles after its last visit, before that
// visit's word is in the file, so the accumulators are forwarded from the
// pipeline. The scale of such a visit is taken later, in the beat delay.
module tbc_slice_power (
    input  wire        clk,
    input  wire        clk_ingest,
    input  wire        rst_n,

    input  wire [63:0] beat_data,

    input  wire        ingest_capture,
    input  wire [7:0]  ingest_channel,
    input  wire        ingest_sum_restart,
    input  wire        ingest_block_last,
    input  wire [63:0] acc_word,

    input  wire [15:0] scale_used,
    input  wire [15:0] write_scale,
    input  wire        held_valid,
    input  wire [7:0]  held_channel,
    input  wire [63:0] held_word,

    output wire [15:0] file_scale,

    output reg         power_valid,
    output reg  [7:0]  power_channel,
    output reg         power_last,
    output reg  [15:0] power_scale,
    output reg  [47:0] power_acc,
    output reg  [83:0] power_level,

    output wire        busy
);

    reg  [63:0] magnitude;
    reg  [55:0] square_high;
    reg  [63:0] square_low;
    reg  [55:0] square_cross;
    reg  [63:0] pair_square;
    reg  [31:0] pair_cross;
    reg  [63:0] power;
    reg  [83:0] unpacked;
    reg  [83:0] sum;
    reg  [83:0] sum_normalize;
    reg  [15:0] exponent;

    reg         valid_c3;
    reg         valid_c4;
    reg         valid_c5;
    reg         valid_c6;
    reg         valid_c7;
    reg  [7:0]  channel_c3;
    reg  [7:0]  channel_c4;
    reg  [7:0]  channel_c5;
    reg  [7:0]  channel_c6;
    reg  [7:0]  channel_c7;
    reg         restart_c3;
    reg         restart_c4;
    reg         last_c3;
    reg         last_c4;
    reg         last_c5;
    reg         last_c6;
    reg         last_c7;
    reg  [15:0] scale_c7;
    reg  [47:0] acc_c3;
    reg  [47:0] acc_c4;
    reg         near3_c3;
    reg         near3_c4;
    reg         near4_c3;
    reg         near4_c4;
    reg         near5_c3;

    // valid chain
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_c3 <= 1'b0;
            valid_c4 <= 1'b0;
            valid_c5 <= 1'b0;
            valid_c6 <= 1'b0;
            valid_c7 <= 1'b0;
            power_valid <= 1'b0;
        end else begin
            valid_c3 <= ingest_capture;
            valid_c4 <= valid_c3;
            valid_c5 <= valid_c4;
            valid_c6 <= valid_c5;
            valid_c7 <= valid_c6;
            power_valid <= valid_c7;
        end
    end

    assign busy = valid_c3 || valid_c4 || valid_c5 || valid_c6 || valid_c7 || power_valid;

    // Everything below is pure data, qualified by the valid chain.

    // beat tags
    always @(posedge clk_ingest) begin
        channel_c3 <= ingest_channel;
        channel_c4 <= channel_c3;
        channel_c5 <= channel_c4;
        channel_c6 <= channel_c5;
        channel_c7 <= channel_c6;
        power_channel <= channel_c7;
        restart_c3 <= ingest_sum_restart;
        restart_c4 <= restart_c3;
        last_c3 <= ingest_block_last;
        last_c4 <= last_c3;
        last_c5 <= last_c4;
        last_c6 <= last_c5;
        last_c7 <= last_c6;
        power_last <= last_c7;
        scale_c7 <= scale_used;
        power_scale <= scale_c7;
    end

    // Forwarding. A visit d cycles back (d = 3 to 7) is in stage c(2 + d)
    // while the new one is in c2. The nearest visit wins, and the stage
    // that takes its word overrides the earlier ones. The scale of a visit
    // 3 to 5 cycles back is not known yet, and the beat delay replaces it.
    wire near3 = valid_c5 && (channel_c5 == ingest_channel);
    wire near4 = valid_c6 && (channel_c6 == ingest_channel);
    wire near5 = valid_c7 && (channel_c7 == ingest_channel);
    wire near6 = power_valid && (power_channel == ingest_channel);
    wire near7 = held_valid && (held_channel == ingest_channel);

    assign file_scale = near6 ? write_scale :
                        near7 ? held_word[63:48] :
                        acc_word[63:48];

    always @(posedge clk_ingest) begin
        near3_c3 <= near3;
        near3_c4 <= near3_c3;
        near4_c3 <= near4;
        near4_c4 <= near4_c3;
        near5_c3 <= near5;
        acc_c3 <= near6 ? power_acc : near7 ? held_word[47:0] : acc_word[47:0];
        acc_c4 <= near5_c3 ? power_acc : acc_c3;
    end

    genvar j;
    genvar i;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_component
            wire [7:0] sample = beat_data[8*j +: 8];
            wire [3:0] high = magnitude[8*j+4 +: 4];
            wire [3:0] low = magnitude[8*j +: 4];
            wire [6:0] high_product = {3'd0, high} * {3'd0, high};
            wire [7:0] low_product = {4'd0, low} * {4'd0, low};
            wire [6:0] cross_product = {3'd0, high} * {3'd0, low};

            // magnitude, 0 to 128
            always @(posedge clk_ingest) begin
                magnitude[8*j +: 8] <= sample[7] ? 8'd0 - sample : sample;
            end

            // With the magnitude split as 16h + l, the square is
            // {h*h, l*l} + 32*h*l, so only 4-bit products are needed.
            always @(posedge clk_ingest) begin
                square_high[7*j +: 7] <= high_product;
                square_low[8*j +: 8] <= low_product;
                square_cross[7*j +: 7] <= cross_product;
            end
        end

        for (i = 0; i < 4; i = i + 1) begin : g_input
            wire [15:0] square_i = {1'b0, square_high[14*i +: 7], square_low[16*i +: 8]};
            wire [15:0] square_q = {1'b0, square_high[14*i+7 +: 7], square_low[16*i+8 +: 8]};
            wire [7:0]  cross_i = {1'b0, square_cross[14*i +: 7]};
            wire [7:0]  cross_q = {1'b0, square_cross[14*i+7 +: 7]};
            wire [3:0]  acc_exponent = acc_c4[12*i+8 +: 4];
            wire [7:0]  acc_mantissa = acc_c4[12*i +: 8];
            wire [20:0] sum_value = sum[21*i +: 21];
            wire [3:0]  shift = exponent[4*i +: 4];
            wire [20:0] normal_value = sum_normalize[21*i +: 21];
            wire [7:0]  mantissa = normal_value[{1'b0, shift} +: 8];
            wire [20:0] level = normal_value & ({21{1'b1}} << shift);
            reg  [3:0]  leading;
            reg  [3:0]  candidate;
            integer     bit_index;

            // pair sums
            always @(posedge clk_ingest) begin
                pair_square[16*i +: 16] <= square_i + square_q;
                pair_cross[8*i +: 8] <= cross_i + cross_q;
            end

            // power and unpacked accumulator
            always @(posedge clk_ingest) begin
                power[16*i +: 16] <= pair_square[16*i +: 16] + {3'd0, pair_cross[8*i +: 8], 5'd0};
                if (restart_c4)
                    unpacked[21*i +: 21] <= 21'd0;
                else if (near3_c4)
                    unpacked[21*i +: 21] <= level;
                else if (near4_c4)
                    unpacked[21*i +: 21] <= power_level[21*i +: 21];
                else
                    unpacked[21*i +: 21] <= {13'd0, acc_mantissa} << acc_exponent;
            end

            // add
            always @(posedge clk_ingest) begin
                sum[21*i +: 21] <= unpacked[21*i +: 21] + {5'd0, power[16*i +: 16]};
            end

            // leading-one detect, exponent = max(0, bit length - 8)
            always @(*) begin
                leading = 4'd0;
                candidate = 4'd1;
                for (bit_index = 8; bit_index < 21; bit_index = bit_index + 1) begin
                    if (sum_value[bit_index])
                        leading = candidate;
                    candidate = candidate + 4'd1;
                end
            end

            always @(posedge clk_ingest) begin
                exponent[4*i +: 4] <= leading;
                sum_normalize[21*i +: 21] <= sum_value;
            end

            // normalize
            always @(posedge clk_ingest) begin
                power_acc[12*i +: 12] <= {shift, mantissa};
                power_level[21*i +: 21] <= level;
            end
        end
    endgenerate

endmodule
