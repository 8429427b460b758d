// Trigger port register and two-entry trigger queue, each trigger kept with
// the epoch that the top gave it at acceptance
//
// A capture request makes every trigger accepted before it stale, however
// many requests follow, so a queued trigger's epoch is set to 0 (never
// valid) in the cycle after each change of the epoch. The trigger in the
// port register was accepted in the cycle of the change or later, and its
// epoch from the top already tells.
//
// The port register and the ready run on the free clock so that they follow
// the port in every cycle. The ready counts the beat in the port register
// as a queue entry, so at most two triggers are held at any time and the
// queue behind it never overflows.
module tbc_extract_trigger_queue (
    input  wire        clk,
    input  wire        queue_clk,
    input  wire        rst_n,

    input  wire        trg_valid,
    output reg         trg_ready,
    input  wire [33:0] trg_data,
    input  wire [7:0]  trg_epoch,
    input  wire        epoch_changed,
    output reg         accepted,

    output wire        head_valid,
    output wire [31:0] head_count,
    output wire [1:0]  head_page,
    output wire [7:0]  head_epoch,
    input  wire        head_pop
);

    localparam ENTRIES = 2;

    reg [1:0]  fill;
    reg [41:0] port_beat;
    reg [41:0] slot0;
    reg [41:0] slot1;

    wire       take = trg_valid & trg_ready;
    wire [1:0] fill_next = fill + {1'b0, accepted} - {1'b0, head_pop};

    // port register and ready
    always @(posedge clk) begin
        if (!rst_n) begin
            accepted <= 1'b0;
            trg_ready <= 1'b0;
        end else begin
            accepted <= take;
            trg_ready <= ({1'b0, fill_next} + {2'd0, take}) < ENTRIES;
        end
    end

    // port data, read only behind accepted
    always @(posedge clk) begin
        if (take)
            port_beat <= {trg_epoch, trg_data};
    end

    // occupancy
    always @(posedge queue_clk) begin
        if (!rst_n)
            fill <= 2'd0;
        else
            fill <= fill_next;
    end

    // slots, data only
    wire [7:0] slot1_epoch = epoch_changed ? 8'd0 : slot1[41:34];

    always @(posedge queue_clk) begin
        if (head_pop && fill == 2'd2)
            slot0 <= {slot1_epoch, slot1[33:0]};
        else if (accepted && (fill == 2'd0 || head_pop))
            slot0 <= port_beat;
        else if (epoch_changed)
            slot0[41:34] <= 8'd0;
        if (accepted && fill == 2'd1 && !head_pop)
            slot1 <= port_beat;
        else if (epoch_changed)
            slot1[41:34] <= 8'd0;
    end

    assign head_valid = (fill != 2'd0);
    assign head_count = slot0[31:0];
    assign head_page = slot0[33:32];
    assign head_epoch = slot0[41:34];

    // assertions
    always @(posedge clk) begin
        if (rst_n)
            assert ({1'b0, fill} + {2'd0, accepted} <= ENTRIES);
    end

endmodule
