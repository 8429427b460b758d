// Output FIFO of 16 beats ahead of the output register
module tbc_extract_fifo (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         write,
    input  wire [127:0] write_data,
    input  wire         write_user,
    input  wire         write_last,

    output reg          o_valid,
    input  wire         o_ready,
    output reg  [127:0] o_data,
    output reg          o_last,
    output reg          o_user,

    output reg          released,
    output reg          missing_sent,

    output wire         busy
);

    reg [129:0] entries [0:15];
    reg [3:0]   write_ptr;
    reg [3:0]   read_ptr;
    reg [4:0]   fill;

    wire pop = (fill != 5'd0) & (!o_valid | o_ready);

    // storage, data only
    always @(posedge clk) begin
        if (write)
            entries[write_ptr] <= {write_last, write_user, write_data};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 4'd0;
            read_ptr <= 4'd0;
            fill <= 5'd0;
        end else begin
            if (write)
                write_ptr <= write_ptr + 4'd1;
            if (pop)
                read_ptr <= read_ptr + 4'd1;
            fill <= fill + {4'd0, write} - {4'd0, pop};
        end
    end

    // output register
    wire [129:0] head = entries[read_ptr];

    always @(posedge clk) begin
        if (!rst_n) begin
            o_valid <= 1'b0;
            o_last <= 1'b0;
            o_user <= 1'b0;
        end else if (pop) begin
            o_valid <= 1'b1;
            o_last <= head[129];
            o_user <= head[128];
        end else if (o_ready) begin
            o_valid <= 1'b0;
        end
    end

    // output data, valid with o_valid
    always @(posedge clk) begin
        if (pop)
            o_data <= head[127:0];
    end

    // reservation return and missing count
    always @(posedge clk) begin
        if (!rst_n) begin
            released <= 1'b0;
            missing_sent <= 1'b0;
        end else begin
            released <= pop;
            missing_sent <= o_valid & o_ready & o_user;
        end
    end

    assign busy = (fill != 5'd0) | o_valid | released | missing_sent;

endmodule
