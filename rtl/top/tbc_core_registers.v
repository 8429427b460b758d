// Core-domain registers: depth table, status, counters and table access
//
// The request from the AXI domain is sampled only in the clk cycles that end
// with a clk_axi edge, because it stays up for whole clk_axi periods. The
// answer and its acknowledge are held until the request is seen low. A table
// access whose request disappears before the extractor answers (AXI reset)
// still completes in the extractor, but is not acknowledged, so a stale
// acknowledge can never answer the next request.
module tbc_core_registers (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         sample_enable,

    input  wire         core_request,
    input  wire         core_write,
    input  wire [9:0]   core_address,
    input  wire [31:0]  core_wdata,
    input  wire [31:0]  table_low,
    output reg          core_ack,
    output reg          core_error,
    output reg  [31:0]  core_rdata,

    input  wire         busy,
    input  wire [7:0]   epoch,
    input  wire [13:0]  spectrum_bits,
    input  wire         align_error,
    input  wire         wrapped,
    input  wire [31:0]  done_count,
    input  wire [31:0]  missing_count,
    input  wire [31:0]  trigger_count,

    output wire [511:0] depth_table,
    output reg          depth_write,
    output reg  [3:0]   depth_index,
    output reg  [31:0]  depth_data,
    output reg          clear_error,

    output reg          table_request,
    output reg          table_write,
    output reg  [7:0]   table_address,
    output reg  [63:0]  table_wdata,
    input  wire         table_ack,
    input  wire [63:0]  table_rdata
);

    localparam IDLE   = 2'd0;
    localparam TABLE  = 2'd1;
    localparam ANSWER = 2'd2;

    reg [1:0] state;
    reg       withdrawn;
    reg       table_high;

    // address decode, word address bits [11:2]
    wire is_table;
    wire is_depth;
    wire is_register;
    wire is_clear;

    assign is_table    = core_address[9];
    assign is_depth    = core_address[9:4] == 6'b000100;
    assign is_register = core_address[9:4] == 6'b000000;
    assign is_clear    = is_register && core_address[3:0] == 4'd3;

    // request handshake
    wire request_seen;
    wire request_gone;
    wire access_begin;
    wire depth_update;

    assign request_seen = sample_enable && core_request;
    assign request_gone = sample_enable && !core_request;
    assign access_begin = state == IDLE && request_seen;
    assign depth_update = access_begin && core_write && is_depth && !busy;

    // depth table
    wire depth_clk;

    tbc_clock_gate u_depth_gate (
        .clk         (clk),
        .enable      (depth_update | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (depth_clk)
    );

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : depth_word
            reg [31:0] codes;

            always @(posedge depth_clk) begin
                if (!rst_n) begin
                    codes <= 32'hffff_ffff;
                end else if (depth_update && core_address[3:0] == k) begin
                    codes <= core_wdata;
                end
            end

            assign depth_table[32*k +: 32] = codes;
        end
    endgenerate

    // register read
    reg [31:0] read_value;

    always @(*) begin
        case (core_address[3:0])
            4'd2:    read_value = {28'd0, epoch != 8'd0, wrapped, align_error, busy};
            4'd4:    read_value = {18'd0, spectrum_bits};
            4'd5:    read_value = done_count;
            4'd6:    read_value = missing_count;
            4'd7:    read_value = trigger_count;
            4'd8:    read_value = {24'd0, epoch};
            default: read_value = 32'd0;
        endcase

        if (is_depth) begin
            read_value = depth_table[32*core_address[3:0] +: 32];
        end
    end

    // access sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            withdrawn     <= 1'b0;
            table_high    <= 1'b0;
            core_ack      <= 1'b0;
            core_error    <= 1'b0;
            core_rdata    <= 32'd0;
            table_request <= 1'b0;
            depth_write   <= 1'b0;
            clear_error   <= 1'b0;
        end else begin
            depth_write <= depth_update;
            clear_error <= access_begin && core_write && is_clear && core_wdata[1];

            case (state)
                IDLE: begin
                    if (request_seen && is_table) begin
                        table_request <= 1'b1;
                        table_high    <= core_address[0];
                        withdrawn     <= 1'b0;
                        state         <= TABLE;
                    end else if (request_seen) begin
                        core_ack   <= 1'b1;
                        core_error <= core_write && is_depth && busy;
                        core_rdata <= core_write ? 32'd0 : read_value;
                        state      <= ANSWER;
                    end
                end

                TABLE: begin
                    if (request_gone) begin
                        withdrawn <= 1'b1;
                    end

                    if (table_ack) begin
                        table_request <= 1'b0;
                        core_error    <= 1'b0;
                        core_rdata    <= table_write ? 32'd0 : table_high ? table_rdata[63:32] : table_rdata[31:0];
                    end

                    if (table_ack && (withdrawn || request_gone)) begin
                        state <= IDLE;
                    end else if (table_ack) begin
                        core_ack <= 1'b1;
                        state    <= ANSWER;
                    end
                end

                ANSWER: begin
                    if (request_gone) begin
                        core_ack <= 1'b0;
                        state    <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Broadcast and table operands are qualified by their strobes and
    // need no reset.
    always @(posedge clk) begin
        if (depth_update) begin
            depth_index <= core_address[3:0];
            depth_data  <= core_wdata;
        end

        if (access_begin && is_table) begin
            table_write   <= core_write;
            table_address <= core_address[8:1];
            table_wdata   <= {core_wdata, table_low};
        end
    end

endmodule
