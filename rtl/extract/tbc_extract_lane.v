// Unpack and rescale lane: one input's I and Q per cycle
//
// The lane takes the code of one input from the record, forms the mid-rise
// level 2v + 1 and multiplies it by R(k), 2048 for even and 1448 for odd
// scale index k. The product is registered, and the arithmetic shift by
// k >> 1 follows in the next cycle.
module tbc_extract_lane (
    input  wire        clk,
    input  wire [31:0] record,
    input  wire [1:0]  depth,
    input  wire [1:0]  index,
    input  wire [15:0] scale,
    output wire [15:0] sample_i,
    output wire [15:0] sample_q
);

    // code select
    wire [7:0] field4 = record[{index, 3'd0} +: 8];
    wire [3:0] field2 = record[{1'b0, index, 2'd0} +: 4];
    wire [1:0] field1 = record[{2'd0, index, 1'b0} +: 2];
    wire [3:0] scale_index = scale[{index, 2'd0} +: 4];

    reg [3:0] code_i;
    reg [3:0] code_q;

    always @(*) begin
        case (depth)
            2'd3: begin
                code_i = field4[3:0];
                code_q = field4[7:4];
            end
            2'd2: begin
                code_i = {{2{field2[1]}}, field2[1:0]};
                code_q = {{2{field2[3]}}, field2[3:2]};
            end
            default: begin
                code_i = {4{field1[0]}};
                code_q = {4{field1[1]}};
            end
        endcase
    end

    // mid-rise level times R(k)
    wire signed [15:0] level_i = {{11{code_i[3]}}, code_i, 1'b1};
    wire signed [15:0] level_q = {{11{code_q[3]}}, code_q, 1'b1};
    wire signed [15:0] odd_i = level_i * 16'sd1448;
    wire signed [15:0] odd_q = level_q * 16'sd1448;
    wire signed [15:0] even_i = level_i <<< 11;
    wire signed [15:0] even_q = level_q <<< 11;

    // product register, data only
    reg signed [15:0] product_i;
    reg signed [15:0] product_q;
    reg [2:0]         shift;

    always @(posedge clk) begin
        product_i <= scale_index[0] ? odd_i : even_i;
        product_q <= scale_index[0] ? odd_q : even_q;
        shift <= scale_index[3:1];
    end

    assign sample_i = product_i >>> shift;
    assign sample_q = product_q >>> shift;

endmodule
