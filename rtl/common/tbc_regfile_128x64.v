// Accumulator file, 128 x 64, one read and one write port
module tbc_regfile_128x64 (
    input  wire        clk,
    input  wire        read,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        write,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata
);

    fakeregfile_128x64 u_regfile (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wen_in    (write),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
