// Spectrum length B and ring capacity N from the depth table
//
// We walk the 256 channels one per cycle, placing each record at a multiple
// of its own size, and round the end up to a 32-bit word. N is then found by
// a restoring divider, one quotient bit per cycle. The whole run takes 272
// cycles, and the results are held until the next run completes.
module tbc_spectrum_length (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         run,
    input  wire [511:0] depth_table,
    output wire         done,
    output reg  [13:0]  spectrum_bits,
    output reg  [12:0]  ring_spectra
);

    localparam IDLE     = 2'd0;
    localparam SUM      = 2'd1;
    localparam DIVIDE   = 2'd2;
    localparam FINISHED = 2'd3;

    // (2^18 - 128) / B equals 8188 / (B / 32), and B is a whole number of
    // 32-bit words, so we divide 8188 by the word count instead.
    localparam [12:0] DIVIDEND = 13'd8188;

    reg [1:0]  phase;
    reg [8:0]  channel;
    reg [1:0]  code;
    reg        code_valid;
    reg [10:0] position;
    reg [8:0]  words;
    reg [8:0]  remainder;
    reg [12:0] quotient;
    reg [3:0]  step;

    assign done = phase == FINISHED;

    // clock gate
    wire gated_clk;

    tbc_clock_gate u_gate (
        .clk         (clk),
        .enable      (run | phase != IDLE | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // record placement, position counted in bytes
    reg [10:0] next_position;

    always @(*) begin
        case (code)
            2'd1:    next_position = position + 11'd1;
            2'd2:    next_position = {position[10:1] + 10'd1 + {9'd0, position[0]}, 1'b0};
            2'd3:    next_position = {position[10:2] + 9'd1 + {8'd0, |position[1:0]}, 2'b00};
            default: next_position = position;
        endcase
    end

    // restoring division step, the borrow deciding the quotient bit
    wire [9:0] partial;
    wire [9:0] difference;
    wire       fits;

    assign partial    = {remainder, quotient[12]};
    assign difference = partial - {1'b0, words};
    assign fits       = !difference[9];

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            phase         <= IDLE;
            channel       <= 9'd0;
            code          <= 2'd0;
            code_valid    <= 1'b0;
            position      <= 11'd0;
            words         <= 9'd0;
            remainder     <= 9'd0;
            quotient      <= 13'd0;
            step          <= 4'd0;
            spectrum_bits <= 14'd0;
            ring_spectra  <= 13'h1fff;
        end else if (!run) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    channel    <= 9'd0;
                    code_valid <= 1'b0;
                    position   <= 11'd0;
                    phase      <= SUM;
                end

                // one channel per cycle, code register ahead of the sum
                SUM: begin
                    code       <= depth_table[2*channel[7:0] +: 2];
                    code_valid <= !channel[8];

                    if (!channel[8]) begin
                        channel <= channel + 9'd1;
                    end

                    if (code_valid) begin
                        position <= next_position;
                    end

                    if (channel[8] && !code_valid) begin
                        words     <= position[10:2] + {8'd0, |position[1:0]};
                        remainder <= 9'd0;
                        quotient  <= DIVIDEND;
                        step      <= 4'd0;
                        phase     <= DIVIDE;
                    end
                end

                // A spectrum of 0 bits reports all ones.
                DIVIDE: begin
                    remainder <= fits ? difference[8:0] : partial[8:0];
                    quotient  <= {quotient[11:0], fits};
                    step      <= step + 4'd1;

                    if (step == 4'd12) begin
                        spectrum_bits <= {words, 5'd0};
                        ring_spectra  <= words == 9'd0 ? 13'h1fff : {quotient[11:0], fits};
                        phase         <= FINISHED;
                    end
                end

                default: begin
                    phase <= FINISHED;
                end
            endcase
        end
    end

endmodule
