// Requantizer of the slice.
// Each component x becomes v = saturate(floor(x * G(k) / 4096), d bits) with
// G(k) = (k even ? 128 : 181) << (k >> 1). We form x*181 by shift and add
// over two stages, then shift by k >> 1 and floor by 12 bits in the third
// and saturate and pack the record in the fourth.
module tbc_slice_requant (
    input  wire        clk_ingest,

    input  wire [63:0] beat_data,

    input  wire [15:0] acc_scale,
    input  wire        ingest_block_initial,
    input  wire [3:0]  initial_scale,

    input  wire [1:0]  depth,

    output reg  [15:0] scale_used,
    output reg  [31:0] record
);

    reg  [127:0] times160;
    reg  [103:0] times20;
    reg  [63:0]  sample_c2;
    reg  [127:0] times181;
    reg  [63:0]  sample_c3;
    reg  [87:0]  level;
    reg  [1:0]   depth_c4;

    wire [31:0]  code4;
    wire [15:0]  code2;
    wire [7:0]   code1;

    // Every register here is pure data, qualified by the valid chain of the
    // power estimator, which covers the same cycles.

    // scale of the block
    always @(posedge clk_ingest) begin
        scale_used <= ingest_block_initial ? {4{initial_scale}} : acc_scale;
        depth_c4 <= depth;
    end

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_component
            wire signed [15:0] sample = {{8{beat_data[8*j+7]}}, beat_data[8*j +: 8]};
            wire signed [15:0] sample_wide = {{8{sample_c2[8*j+7]}}, sample_c2[8*j +: 8]};
            wire signed [15:0] part160 = times160[16*j +: 16];
            wire signed [15:0] part20 = {{3{times20[13*j+12]}}, times20[13*j +: 13]};
            wire        [3:0]  scale = scale_used[4*(j/2) +: 4];
            wire signed [15:0] times128 = {sample_c3[8*j+7], sample_c3[8*j +: 8], 7'd0};
            wire signed [15:0] product = scale[0] ? times181[16*j +: 16] : times128;
            wire signed [22:0] product_wide = {{7{product[15]}}, product};
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [22:0] product_shift = product_wide <<< scale[3:1];
            /* verilator lint_on UNUSEDSIGNAL */
            wire signed [10:0] value = level[11*j +: 11];
            wire               over4 = !value[10] && (value[9:3] != 7'd0);
            wire               under4 = value[10] && (value[9:3] != 7'h7f);
            wire               over2 = !value[10] && (value[9:1] != 9'd0);
            wire               under2 = value[10] && (value[9:1] != 9'h1ff);

            // x*160 and x*20
            always @(posedge clk_ingest) begin
                times160[16*j +: 16] <= (sample <<< 7) + (sample <<< 5);
                times20[13*j +: 13] <= (sample[12:0] <<< 4) + (sample[12:0] <<< 2);
                sample_c2[8*j +: 8] <= beat_data[8*j +: 8];
            end

            // x*181
            always @(posedge clk_ingest) begin
                times181[16*j +: 16] <= part160 + part20 + sample_wide;
                sample_c3[8*j +: 8] <= sample_c2[8*j +: 8];
            end

            // shift by k >> 1, floor by 12 bits
            always @(posedge clk_ingest) begin
                level[11*j +: 11] <= product_shift[22:12];
            end

            // saturate
            assign code4[4*j +: 4] = over4 ? 4'h7 : under4 ? 4'h8 : value[3:0];
            assign code2[2*j +: 2] = over2 ? 2'h1 : under2 ? 2'h2 : value[1:0];
            assign code1[j] = value[10];
        end
    endgenerate

    // record, I then Q of input 0 from the least significant bit
    always @(posedge clk_ingest) begin
        case (depth_c4)
            2'd1: record <= {24'd0, code1};
            2'd2: record <= {16'd0, code2};
            2'd3: record <= code4;
            default: record <= 32'd0;
        endcase
    end

endmodule
