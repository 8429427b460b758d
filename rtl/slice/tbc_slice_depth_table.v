// Depth table copy of the slice and its per-beat lookup
module tbc_slice_depth_table (
    input  wire        clk,
    input  wire        clk_config,
    input  wire        clk_ingest,
    input  wire        rst_n,

    input  wire        cfg_depth_we,
    input  wire [3:0]  cfg_depth_index,
    input  wire [31:0] cfg_depth_data,

    input  wire [7:0]  channel,
    output reg  [1:0]  depth,

    output reg         table_write
);

    reg  [3:0]   write_index;
    reg  [31:0]  write_data;
    reg  [511:0] depth_codes;

    // port registers
    always @(posedge clk) begin
        if (!rst_n)
            table_write <= 1'b0;
        else
            table_write <= cfg_depth_we;
    end

    // Pure data, qualified by table_write
    always @(posedge clk) begin
        write_index <= cfg_depth_index;
        write_data <= cfg_depth_data;
    end

    // table, 4 bits on every channel after reset
    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_word
            localparam [3:0] INDEX = word;

            always @(posedge clk_config) begin
                if (!rst_n)
                    depth_codes[32*word +: 32] <= {32{1'b1}};
                else if (table_write && (write_index == INDEX))
                    depth_codes[32*word +: 32] <= write_data;
            end
        end
    endgenerate

    // Pure data, qualified by the beat flags of the next stage
    always @(posedge clk_ingest) begin
        depth <= depth_codes[2*channel +: 2];
    end

endmodule
