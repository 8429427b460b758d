// Register decode, AXI-domain registers and the request to the core
//
// ID, CTRL and the table staging register are answered here. Every other
// mapped address is a core resource, reached by a request that is held until
// the core acknowledges it. The core keeps its acknowledge up until the
// request falls, so a new request is raised only once the acknowledge of the
// previous one, and any table request that an AXI reset left open, is seen
// low. While the core is in reset a core access ends at once with SLVERR. A
// request already raised is withdrawn, with OKAY if it is a table write that
// the extractor still carries out and SLVERR otherwise.
module tbc_register_file (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        access_start,
    input  wire        access_write,
    input  wire [15:0] access_address,
    input  wire [31:0] access_wdata,
    input  wire [3:0]  access_strobe,
    output reg         access_done,
    output reg         access_error,
    output reg  [31:0] access_rdata,

    output reg         capture,
    output reg  [3:0]  initial_scale,
    output reg  [31:0] table_low,

    input  wire        core_reset_n,
    output reg         core_request,
    input  wire        core_ack,
    input  wire        core_error,
    input  wire [31:0] core_rdata,
    input  wire        table_request,
    input  wire        table_write
);

    localparam IDLE       = 2'd0;
    localparam CORE_START = 2'd1;
    localparam CORE_WAIT  = 2'd2;

    localparam [31:0] ID_VALUE = 32'h5442_4331;

    reg [1:0] state;
    reg       table_committed;

    // address decode
    wire        aligned;
    wire [13:0] word;
    wire        is_id;
    wire        is_ctrl;
    wire        is_status;
    wire        is_clear;
    wire        is_bits;
    wire        is_done;
    wire        is_missing;
    wire        is_triggers;
    wire        is_epoch;
    wire        is_depth;
    wire        is_table;
    wire        is_table_low;
    wire        is_table_high;

    assign aligned       = access_address[1:0] == 2'b00;
    assign word          = access_address[15:2];
    assign is_id         = aligned && word == 14'd0;
    assign is_ctrl       = aligned && word == 14'd1;
    assign is_status     = aligned && word == 14'd2;
    assign is_clear      = aligned && word == 14'd3;
    assign is_bits       = aligned && word == 14'd4;
    assign is_done       = aligned && word == 14'd5;
    assign is_missing    = aligned && word == 14'd6;
    assign is_triggers   = aligned && word == 14'd7;
    assign is_epoch      = aligned && word == 14'd8;
    assign is_depth      = aligned && access_address[15:6] == 10'h004;
    assign is_table      = aligned && access_address[15:11] == 5'b00001;
    assign is_table_low  = is_table && !access_address[2];
    assign is_table_high = is_table && access_address[2];

    // access classes
    wire read_only;
    wire core_readable;
    wire core_writable;
    wire mapped;
    wire write_refused;
    wire to_core;
    wire core_pending;

    assign read_only     = is_id | is_status | is_bits | is_done | is_missing | is_triggers | is_epoch;
    assign core_readable = is_status | is_clear | is_bits | is_done | is_missing | is_triggers | is_epoch | is_depth | is_table;
    assign core_writable = is_clear | is_depth | is_table_high;
    assign mapped        = is_id | is_ctrl | core_readable;
    assign write_refused = access_strobe != 4'hf || !mapped || read_only;

    assign to_core = access_write ? (core_writable && !write_refused) : core_readable;

    assign core_pending = (state == IDLE && access_start && to_core) || state == CORE_START;

    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            access_done   <= 1'b0;
            access_error  <= 1'b0;
            access_rdata  <= 32'd0;
            capture       <= 1'b0;
            initial_scale <= 4'd8;
            table_low     <= 32'd0;
            core_request  <= 1'b0;
            table_committed <= 1'b0;
        end else begin
            access_done <= 1'b0;

            // local registers and refused writes
            if (state == IDLE && access_start && !to_core) begin
                access_done  <= 1'b1;
                access_error <= access_write ? write_refused : !mapped;
                access_rdata <= is_id ? ID_VALUE : {24'd0, initial_scale, 3'd0, capture};

                if (access_write && !write_refused && is_ctrl) begin
                    capture       <= access_wdata[0];
                    initial_scale <= access_wdata[7:4];
                end

                if (access_write && !write_refused && is_table_low) begin
                    table_low <= access_wdata;
                end
            end

            // core resources
            if (core_pending && !core_reset_n) begin
                access_done  <= 1'b1;
                access_error <= 1'b1;
                state        <= IDLE;
            end else if (core_pending && !core_ack && !table_request) begin
                core_request    <= 1'b1;
                table_committed <= 1'b0;
                state           <= CORE_WAIT;
            end else if (core_pending) begin
                state        <= CORE_START;
            end

            // A table write that the core passes on while its reset is still
            // high here lands in the table even if the reset then cuts its
            // acknowledge. The extractor grants it by the cycle after we see
            // it, and its own reset comes a cycle later than ours.
            if (state == CORE_WAIT && core_reset_n && table_request && table_write) begin
                table_committed <= 1'b1;
            end

            if (state == CORE_WAIT && !core_reset_n) begin
                core_request <= 1'b0;
                access_done  <= 1'b1;
                access_error <= !table_committed;
                state        <= IDLE;
            end else if (state == CORE_WAIT && core_ack) begin
                core_request <= 1'b0;
                access_done  <= 1'b1;
                access_error <= core_error;
                access_rdata <= core_rdata;
                state        <= IDLE;
            end
        end
    end

endmodule
