// Skid buffer with a registered ready and its own clock gate
//
// READY_LATENCY is the number of registers that the sender puts between our
// in_ready and its own view of it. The sender then still transfers for that
// many cycles after in_ready falls, so we count a beat as taken whenever it
// is valid under the sender's view, and hold one skid entry more for each of
// those cycles.
module tbc_skid_buffer #(
    parameter WIDTH         = 64,
    parameter RESET_WIDTH   = 0,
    parameter READY_LATENCY = 0,
    parameter MARK_BIT      = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_enable,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data,
    output wire [2:0]       held,
    output wire [2:0]       held_marked,
    output wire             taken_marked
);

    localparam ENTRIES = READY_LATENCY + 1;

    // top bits of the output register that are control signals at a port
    localparam [WIDTH-1:0] RESET_MASK = ~({WIDTH{1'b1}} >> RESET_WIDTH);

    reg [WIDTH-1:0] skid_data [0:ENTRIES-1];
    reg [1:0]       skid_count;

    wire gated_clk;
    wire sender_ready;
    wire sender_settled;
    wire take;
    wire advance;
    wire active;
    wire skid_empty;
    wire skid_pop;
    wire skid_push;
    wire [1:0] skid_count_next;
    wire [1:0] write_index;

    // the sender's view of in_ready
    generate
        if (READY_LATENCY == 0) begin : g_direct
            assign sender_ready = in_ready;
            assign sender_settled = 1'b1;
        end else begin : g_delayed
            reg [READY_LATENCY-1:0] ready_history;
            integer k;

            always @(posedge gated_clk) begin
                if (!rst_n) begin
                    ready_history <= {READY_LATENCY{1'b0}};
                end else begin
                    ready_history[0] <= in_ready;
                    for (k = 1; k < READY_LATENCY; k = k + 1)
                        ready_history[k] <= ready_history[k - 1];
                end
            end

            assign sender_ready = ready_history[READY_LATENCY-1];
            assign sender_settled = &ready_history;
        end
    endgenerate

    assign take = in_valid & sender_ready;
    assign advance = out_ready | ~out_valid;
    assign skid_empty = (skid_count == 2'd0);
    assign skid_pop = advance & ~skid_empty;
    assign skid_push = take & ~(advance & skid_empty);
    assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    assign write_index = skid_count - {1'b0, skid_pop};

    // clock gate
    // The ready terms give the edges that raise in_ready after reset and
    // carry it through the history with no beat waiting.
    assign active = in_valid | out_valid | ~in_ready | ~sender_settled | ~rst_n;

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
            skid_count <= 2'd0;
        end else begin
            in_ready   <= (skid_count_next == 2'd0);
            skid_count <= skid_count_next;
            if (advance)
                out_valid <= ~skid_empty | take;
        end
    end

    // Data is read only behind the valid bits, so only the control bits
    // named by RESET_WIDTH are cleared.
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            out_data <= out_data & ~RESET_MASK;
        end else if (skid_pop) begin
            out_data <= skid_data[0];
        end else if (advance && take) begin
            out_data <= in_data;
        end
    end

    // skid entries, oldest first
    genvar e;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            if (e == ENTRIES - 1) begin : g_last
                always @(posedge gated_clk) begin
                    if (skid_push && write_index == e)
                        skid_data[e] <= in_data;
                end
            end else begin : g_inner
                always @(posedge gated_clk) begin
                    if (skid_push && write_index == e)
                        skid_data[e] <= in_data;
                    else if (skid_pop)
                        skid_data[e] <= skid_data[e + 1];
                end
            end
        end
    endgenerate

    // Entries held past the input handshake, in all and with the data bit
    // MARK_BIT set, for counts that the user reads at the ports
    reg [2:0] marked_count;
    integer m;

    always @(*) begin
        marked_count = {2'd0, out_valid & out_data[MARK_BIT]};
        for (m = 0; m < ENTRIES; m = m + 1)
            if (m < skid_count)
                marked_count = marked_count + {2'd0, skid_data[m][MARK_BIT]};
    end

    assign held = {1'b0, skid_count} + {2'd0, out_valid};
    assign held_marked = marked_count;
    assign taken_marked = take & in_data[MARK_BIT];

    // assertions
    always @(posedge clk) begin
        assert (READY_LATENCY <= 2);
        if (rst_n)
            assert (skid_count <= ENTRIES);
    end

endmodule
