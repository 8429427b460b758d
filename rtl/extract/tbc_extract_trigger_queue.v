// Two-entry trigger queue, each trigger tagged with the epoch at acceptance
module tbc_extract_trigger_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        trg_valid,
    output reg         trg_ready,
    input  wire [33:0] trg_data,
    input  wire [7:0]  cfg_epoch,
    output wire        accepted,

    output wire        head_valid,
    output wire [31:0] head_count,
    output wire [1:0]  head_page,
    output wire [7:0]  head_epoch,
    input  wire        head_pop
);

    reg [1:0]  fill;
    reg [41:0] slot0;
    reg [41:0] slot1;

    wire [41:0] incoming = {cfg_epoch, trg_data};
    wire [1:0]  fill_next = fill + {1'b0, accepted} - {1'b0, head_pop};

    assign accepted = trg_valid & trg_ready;

    // occupancy and ready
    always @(posedge clk) begin
        if (!rst_n) begin
            fill <= 2'd0;
            trg_ready <= 1'b0;
        end else begin
            fill <= fill_next;
            trg_ready <= (fill_next != 2'd2);
        end
    end

    // slots, data only
    always @(posedge clk) begin
        if (head_pop && fill == 2'd2)
            slot0 <= slot1;
        else if (accepted && (fill == 2'd0 || head_pop))
            slot0 <= incoming;
        if (accepted && fill == 2'd1 && !head_pop)
            slot1 <= incoming;
    end

    assign head_valid = (fill != 2'd0);
    assign head_count = slot0[31:0];
    assign head_page = slot0[33:32];
    assign head_epoch = slot0[41:34];

endmodule
