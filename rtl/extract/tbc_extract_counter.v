// 32-bit event counter, wrapping
//
// Only the low byte counts directly. The upper 24 bits load a value that was
// incremented ahead of time in two registered stages, because they change
// at most once in 256 cycles. The count is therefore exact in every cycle
// and the longest path is an 8-bit carry plus a load select.
module tbc_extract_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        event_pulse,
    output wire [31:0] value
);

    reg [7:0]  count_low;
    reg [7:0]  count_mid;
    reg [15:0] count_high;

    // next upper value, middle byte
    reg [7:0] next_mid;
    reg       mid_carry;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_mid <= 8'd1;
            mid_carry <= 1'b0;
        end else begin
            next_mid <= count_mid + 8'd1;
            mid_carry <= &count_mid;
        end
    end

    // next upper value, high half
    reg [15:0] next_high;

    always @(posedge clk) begin
        if (!rst_n)
            next_high <= 16'd0;
        else
            next_high <= count_high + {15'd0, mid_carry};
    end

    // count
    wire low_wrap = event_pulse & (&count_low);

    always @(posedge clk) begin
        if (!rst_n) begin
            count_low <= 8'd0;
            count_mid <= 8'd0;
            count_high <= 16'd0;
        end else begin
            if (event_pulse)
                count_low <= count_low + 8'd1;
            if (low_wrap) begin
                count_mid <= next_mid;
                count_high <= next_high;
            end
        end
    end

    assign value = {count_high, count_mid, count_low};

    // assertions
    reg [1:0] wrap_history;

    always @(posedge clk) begin
        if (!rst_n)
            wrap_history <= 2'd0;
        else
            wrap_history <= {wrap_history[0], low_wrap};
    end

    // The upper bits may load only after both stages have settled.
    always @(posedge clk) begin
        if (rst_n && low_wrap)
            assert (wrap_history == 2'd0);
    end

endmodule
