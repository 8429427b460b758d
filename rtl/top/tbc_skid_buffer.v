// Two-entry skid buffer with a registered ready and its own clock gate
module tbc_skid_buffer #(
    parameter WIDTH       = 64,
    parameter RESET_WIDTH = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_enable,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    // top bits of the output register that are control signals at a port
    localparam [WIDTH-1:0] RESET_MASK = ~({WIDTH{1'b1}} >> RESET_WIDTH);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire gated_clk;
    wire take;
    wire advance;
    wire active;

    assign take    = in_valid & in_ready;
    assign advance = out_ready | ~out_valid;

    // clock gate
    // The ready term gives the edge that raises in_ready after reset with no
    // beat waiting.
    assign active = in_valid | out_valid | ~in_ready | ~rst_n;

    tbc_clock_gate u_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // control
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            in_ready   <= 1'b0;
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (advance) begin
            in_ready   <= 1'b1;
            out_valid  <= skid_valid | take;
            skid_valid <= 1'b0;
        end else if (take) begin
            in_ready   <= 1'b0;
            skid_valid <= 1'b1;
        end else begin
            in_ready   <= ~skid_valid;
        end
    end

    // Data is read only behind the valid bits, so only the control bits
    // named by RESET_WIDTH are cleared.
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            out_data <= out_data & ~RESET_MASK;
        end else if (advance && skid_valid) begin
            out_data <= skid_data;
        end else if (advance && take) begin
            out_data <= in_data;
        end

        if (!advance && take) begin
            skid_data <= in_data;
        end
    end

endmodule
