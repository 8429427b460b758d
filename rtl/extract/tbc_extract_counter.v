// 32-bit event counter, wrapping
module tbc_extract_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        event_pulse,
    output reg  [31:0] value
);

    always @(posedge clk) begin
        if (!rst_n)
            value <= 32'd0;
        else if (event_pulse)
            value <= value + 32'd1;
    end

endmodule
