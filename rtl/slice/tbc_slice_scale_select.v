// Scale selector and accumulator write-back of the slice.
// At the last spectrum of a block each input gets the largest scale index k
// whose threshold T(k) = floor(2^32 / G(k)^2) is not below the block power,
// or 0 if there is none. Every captured beat writes its channel word back
// straight from the power estimator's last stage, and we keep the word one
// more cycle for a read of the same row at the edge of the write.
module tbc_slice_scale_select (
    input  wire        clk,
    input  wire        clk_ingest,
    input  wire        rst_n,

    input  wire        power_valid,
    input  wire [7:0]  power_channel,
    input  wire        power_last,
    input  wire [15:0] power_scale,
    input  wire [47:0] power_acc,
    input  wire [83:0] power_level,

    output wire        acc_write,
    output wire [7:0]  acc_write_channel,
    output wire [63:0] acc_write_data,
    output wire [15:0] write_scale,

    output reg         held_valid,
    output reg  [7:0]  held_channel,
    output reg  [63:0] held_word
);

    // thresholds T(k), k = 1 to 15
    localparam [20:0] T1 = 21'd131100;
    localparam [20:0] T2 = 21'd65536;
    localparam [20:0] T3 = 21'd32775;
    localparam [20:0] T4 = 21'd16384;
    localparam [20:0] T5 = 21'd8193;
    localparam [20:0] T6 = 21'd4096;
    localparam [20:0] T7 = 21'd2048;
    localparam [20:0] T8 = 21'd1024;
    localparam [20:0] T9 = 21'd512;
    localparam [20:0] T10 = 21'd256;
    localparam [20:0] T11 = 21'd128;
    localparam [20:0] T12 = 21'd64;
    localparam [20:0] T13 = 21'd32;
    localparam [20:0] T14 = 21'd16;
    localparam [20:0] T15 = 21'd8;

    wire [15:0] picked;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_input
            wire [20:0] level = power_level[21*i +: 21];
            wire [16:1] fits;
            reg  [3:0]  index;
            integer     k;

            assign fits[1] = level <= T1;
            assign fits[2] = level <= T2;
            assign fits[3] = level <= T3;
            assign fits[4] = level <= T4;
            assign fits[5] = level <= T5;
            assign fits[6] = level <= T6;
            assign fits[7] = level <= T7;
            assign fits[8] = level <= T8;
            assign fits[9] = level <= T9;
            assign fits[10] = level <= T10;
            assign fits[11] = level <= T11;
            assign fits[12] = level <= T12;
            assign fits[13] = level <= T13;
            assign fits[14] = level <= T14;
            assign fits[15] = level <= T15;
            assign fits[16] = 1'b0;

            // The thresholds fall with k, so the fits form a thermometer code
            // and the index is the position of its top end. T(0) is not
            // compared because a level above it also gives index 0.
            always @(*) begin
                index = 4'd0;
                for (k = 1; k < 16; k = k + 1) begin
                    if (fits[k] && !fits[k+1])
                        index = index | k[3:0];
                end
            end

            assign picked[4*i +: 4] = index;
        end
    endgenerate

    // write-back
    assign write_scale = power_last ? picked : power_scale;
    assign acc_write = power_valid;
    assign acc_write_channel = power_channel;
    assign acc_write_data = {write_scale, power_acc};

    // word just written
    always @(posedge clk) begin
        if (!rst_n)
            held_valid <= 1'b0;
        else
            held_valid <= power_valid;
    end

    // Pure data, qualified by held_valid
    always @(posedge clk_ingest) begin
        held_channel <= power_channel;
        held_word <= acc_write_data;
    end

endmodule
