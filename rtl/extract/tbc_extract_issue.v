// Request issue with output FIFO reservation
//
// A beat leaves the head only with a place in the output FIFO reserved for
// it, counting every beat between here and the FIFO. Reads go to the request
// register of the beat's slice, while missing and depth-0 beats take the same
// pipeline without a read, so the order of beats is kept. A reservation is
// returned when its beat leaves the FIFO.
module tbc_extract_issue #(
    parameter FIFO_DEPTH = 16
) (
    input  wire         clk,
    input  wire         rst_n,

    // head of the window check
    input  wire         head_valid,
    input  wire         head_wait,
    input  wire         head_missing,
    input  wire         head_near_edge,
    input  wire [1:0]   head_count_low,
    input  wire         head_zero,
    input  wire         head_last,
    input  wire [2:0]   head_block,
    input  wire [17:3]  head_addr,
    input  wire [1:0]   head_slice,
    input  wire [7:0]   head_channel,
    input  wire [1:0]   head_depth,
    output wire         advance,

    input  wire         fifo_release,

    // requests
    output reg  [3:0]   rq_valid,
    output reg  [43:0]  rq_addr,
    output reg  [31:0]  rq_channel,
    output reg  [11:0]  rq_block,

    // beat description at the slice return register, cycle 4
    output wire         flight_valid,
    output wire         flight_zero,
    output wire         flight_user,
    output wire         flight_near_edge,
    output wire [1:0]   flight_count_low,
    output wire         flight_last,
    output wire [1:0]   flight_slice,
    output wire [1:0]   flight_depth,
    output wire [6:3]   flight_offset,

    output wire         busy
);

    localparam [4:0] ALL_CREDITS = FIFO_DEPTH;

    reg [4:0] credits;

    wire has_credit = (credits != 5'd0);
    wire issue = head_valid & !head_wait & has_credit;
    wire zero = head_zero | head_missing;
    wire read = issue & !zero;

    assign advance = !head_valid | (!head_wait & has_credit);

    // reservations
    always @(posedge clk) begin
        if (!rst_n)
            credits <= ALL_CREDITS;
        else
            credits <= credits - {4'd0, issue} + {4'd0, fifo_release};
    end

    // request registers
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : slice
            wire selected = read & (head_slice == n);

            always @(posedge clk) begin
                if (!rst_n)
                    rq_valid[n] <= 1'b0;
                else
                    rq_valid[n] <= selected;
            end

            // request fields, data only
            always @(posedge clk) begin
                if (selected) begin
                    rq_addr[11*n +: 11] <= head_addr[17:7];
                    rq_channel[8*n +: 8] <= head_channel;
                    rq_block[3*n +: 3] <= head_block;
                end
            end
        end
    endgenerate

    // beat descriptions, cycles 0 to 4, fields valid with flight_valids
    reg [4:0]  flight_valids;
    reg [13:0] flight_fields [0:4];

    always @(posedge clk) begin
        if (!rst_n)
            flight_valids <= 5'd0;
        else
            flight_valids <= {flight_valids[3:0], issue};
    end

    integer stage;
    always @(posedge clk) begin
        flight_fields[0] <= {head_count_low, !zero && head_near_edge, zero, head_missing, head_last, head_slice, head_depth, head_addr[6:3]};
        for (stage = 1; stage < 5; stage = stage + 1)
            flight_fields[stage] <= flight_fields[stage - 1];
    end

    assign flight_valid = flight_valids[4];
    assign flight_count_low = flight_fields[4][13:12];
    assign flight_near_edge = flight_fields[4][11];
    assign flight_zero = flight_fields[4][10];
    assign flight_user = flight_fields[4][9];
    assign flight_last = flight_fields[4][8];
    assign flight_slice = flight_fields[4][7:6];
    assign flight_depth = flight_fields[4][5:4];
    assign flight_offset = flight_fields[4][3:0];

    assign busy = issue | (|flight_valids) | (|rq_valid);

endmodule
