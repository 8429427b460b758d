// Address unit: entry start addresses and the beat sequence of each entry
//
// Every table entry gets its first spectrum s0 = t + offset and its start
// address ((s0 mod 2^18) * B + prefix) mod 2^18 in three stages (offset add,
// partial products of the 18 x 14 low-half multiply, their sum with the
// prefix) and then waits in a four-slot queue, so the next entries are ready
// while the current one is read. The sequencer steps through the spectra of
// an entry and the four slices of each spectrum, with one 18-bit add of B per
// spectrum. The last beat of a trigger is known from the entry's own end flag
// (entry 63) or from the end token queued behind it. The next spectrum count
// is incremented ahead in two registered halves, since it is needed only
// after all four slices of the current spectrum. Every epoch held here is
// set to 0 (never valid) in the cycle after a change of the epoch, since
// all of them belong to triggers accepted before it.
module tbc_extract_address #(
    parameter SPACING = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [13:0] cfg_spectrum_bits,

    // entries from the walker
    input  wire        entry_valid,
    input  wire        entry_token,
    input  wire        entry_end,
    input  wire [7:0]  entry_channel,
    input  wire [1:0]  entry_depth,
    input  wire [15:0] entry_offset,
    input  wire [15:0] entry_length,
    input  wire [12:0] entry_prefix,
    input  wire [31:0] trigger_count,
    input  wire [7:0]  trigger_epoch,
    input  wire        epoch_changed,
    output wire [1:0]  items_taken,

    // beats to the window check
    input  wire        advance,
    output wire        beat_valid,
    output wire [31:0] beat_spectrum,
    output wire [17:3] beat_addr,
    output wire [1:0]  beat_slice,
    output wire [1:0]  beat_slice_next,
    output wire [7:0]  beat_channel,
    output wire [1:0]  beat_depth,
    output wire [7:0]  beat_epoch,
    output wire        beat_last,

    output wire        busy
);

    // item fields in the entry queue
    localparam TOKEN = 86;
    localparam FINISH = 85;
    localparam SINGLE = 84;
    localparam ITEM_WIDTH = 87;

    reg [13:0] spectrum_bits;

    // offset add, fields valid with add_valid
    reg        add_valid;
    reg        add_token;
    reg        add_end;
    reg [31:0] add_spectrum;
    reg [7:0]  add_channel;
    reg [1:0]  add_depth;
    reg [15:0] add_length;
    reg [12:0] add_prefix;
    reg [7:0]  add_epoch;

    always @(posedge clk) begin
        if (!rst_n)
            add_valid <= 1'b0;
        else
            add_valid <= entry_valid;
    end

    always @(posedge clk) begin
        spectrum_bits <= cfg_spectrum_bits;
        add_token <= entry_token;
        add_end <= entry_end;
        add_spectrum <= trigger_count + {{16{entry_offset[15]}}, entry_offset};
        add_channel <= entry_channel;
        add_depth <= entry_depth;
        add_length <= entry_length;
        add_prefix <= entry_prefix;
        add_epoch <= epoch_changed ? 8'd0 : trigger_epoch;
    end

    // Partial products over five, five and four bits of B, each cut to the
    // bits that reach the 18-bit address after its shift. Fields are valid
    // with product_valid.
    reg        product_valid;
    reg        product_token;
    reg        product_end;
    reg        product_single;
    reg [31:0] product_spectrum;
    reg [7:0]  product_channel;
    reg [1:0]  product_depth;
    reg [15:0] product_length;
    reg [12:0] product_prefix;
    reg [7:0]  product_epoch;
    reg [17:0] product_low;
    reg [12:0] product_middle;
    reg [7:0]  product_high;

    always @(posedge clk) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= add_valid;
    end

    always @(posedge clk) begin
        product_token <= add_token;
        product_end <= add_end;
        product_single <= (add_length == 16'd1);
        product_spectrum <= add_spectrum;
        product_channel <= add_channel;
        product_depth <= add_depth;
        product_length <= add_length;
        product_prefix <= add_prefix;
        product_epoch <= epoch_changed ? 8'd0 : add_epoch;
        product_low <= add_spectrum[17:0] * {13'd0, spectrum_bits[4:0]};
        product_middle <= add_spectrum[12:0] * {8'd0, spectrum_bits[9:5]};
        product_high <= add_spectrum[7:0] * {4'd0, spectrum_bits[13:10]};
    end

    // start address
    wire [17:0] start_addr = product_low
                           + {product_middle, 5'd0}
                           + {product_high, 10'd0}
                           + {5'd0, product_prefix};

    wire [ITEM_WIDTH-1:0] finished = {product_token,
                                      product_end,
                                      product_single,
                                      product_spectrum,
                                      start_addr,
                                      product_channel,
                                      product_depth,
                                      product_length,
                                      product_epoch};

    // entry queue, slots valid up to fill
    reg [ITEM_WIDTH-1:0] slots [0:3];
    reg [1:0]            read_ptr;
    reg [1:0]            write_ptr;
    reg [2:0]            fill;

    wire [ITEM_WIDTH-1:0] head = slots[read_ptr];
    wire [ITEM_WIDTH-1:0] next = slots[read_ptr + 2'd1];
    wire                  head_valid = (fill != 3'd0);
    wire                  next_valid = (fill > 3'd1);

    // sequencer state
    reg        current_valid;
    reg [31:0] current_spectrum;
    reg [17:0] current_addr;
    reg [15:0] current_remaining;
    reg        current_final;
    reg [1:0]  current_slice;
    reg [7:0]  current_channel;
    reg [1:0]  current_depth;
    reg [7:0]  current_epoch;
    reg        current_end;
    reg        spacing_wait;

    wire last_spectrum_beat = current_final & (current_slice == 2'd3);
    wire end_known = current_end | head_valid;
    wire spacing_done = (SPACING == 1) | !spacing_wait;
    wire emit = current_valid & spacing_done & (!last_spectrum_beat | end_known);
    wire finishing = emit & last_spectrum_beat;

    // The end token of a trigger sits right behind its last entry. It is
    // consumed with the last beat, and the entry behind it, if already
    // queued, is loaded in the same cycle so that triggers follow each other
    // without a gap.
    wire end_token = finishing & !current_end & head[TOKEN];
    wire [ITEM_WIDTH-1:0] candidate = end_token ? next : head;
    wire candidate_valid = end_token ? next_valid : head_valid;
    wire take_entry = (finishing | !current_valid) & candidate_valid & !candidate[TOKEN];
    wire take_empty = !current_valid & head_valid & head[TOKEN];
    wire [1:0] taken = {1'b0, end_token | take_empty} + {1'b0, take_entry};

    assign items_taken = advance ? taken : 2'd0;

    // queue pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr <= 2'd0;
            write_ptr <= 2'd0;
            fill <= 3'd0;
        end else begin
            read_ptr <= read_ptr + items_taken;
            if (product_valid)
                write_ptr <= write_ptr + 2'd1;
            fill <= fill + {2'd0, product_valid} - {1'b0, items_taken};
        end
    end

    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (product_valid && write_ptr == slot[1:0])
                slots[slot] <= epoch_changed ? {finished[ITEM_WIDTH-1:8], 8'd0} : finished;
            else if (epoch_changed)
                slots[slot][7:0] <= 8'd0;
        end
    end

    // The window check selects its slice count one cycle ahead with the next
    // slice number.
    wire [1:0] slice_next = !advance ? current_slice
                          : take_entry ? 2'd0
                          : emit ? current_slice + 2'd1
                          : current_slice;

    // next spectrum, low half and then high half
    reg [15:0] next_spectrum_low;
    reg        spectrum_low_carry;
    reg [15:0] next_spectrum_high;

    always @(posedge clk) begin
        next_spectrum_low <= current_spectrum[15:0] + 16'd1;
        spectrum_low_carry <= &current_spectrum[15:0];
        next_spectrum_high <= current_spectrum[31:16] + {15'd0, spectrum_low_carry};
    end

    // sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            spacing_wait <= 1'b0;
        end else if (advance) begin
            if (take_entry)
                current_valid <= 1'b1;
            else if (finishing)
                current_valid <= 1'b0;
            spacing_wait <= emit & (SPACING != 1);
        end
    end

    // sequencer fields, meaningful only with current_valid
    always @(posedge clk) begin
        if (advance) begin
            if (take_entry) begin
                current_spectrum <= candidate[83:52];
                current_addr <= candidate[51:34];
                current_channel <= candidate[33:26];
                current_depth <= candidate[25:24];
                current_remaining <= candidate[23:8];
                current_epoch <= candidate[7:0];
                current_final <= candidate[SINGLE];
                current_end <= candidate[FINISH];
            end else if (emit) begin
                if (current_slice == 2'd3) begin
                    current_spectrum <= {next_spectrum_high, next_spectrum_low};
                    current_addr <= current_addr + {4'd0, spectrum_bits};
                    current_remaining <= current_remaining - 16'd1;
                    current_final <= (current_remaining == 16'd2);
                end
            end
        end
        if (epoch_changed)
            current_epoch <= 8'd0;
    end

    always @(posedge clk) begin
        current_slice <= slice_next;
    end

    assign beat_valid = emit;
    assign beat_spectrum = current_spectrum;
    assign beat_addr = current_addr[17:3];
    assign beat_slice = current_slice;
    assign beat_slice_next = slice_next;
    assign beat_channel = current_channel;
    assign beat_depth = current_depth;
    assign beat_epoch = current_epoch;
    assign beat_last = last_spectrum_beat & (current_end | head[TOKEN]);

    assign busy = add_valid | product_valid | head_valid | current_valid;

    // assertions
    reg [1:0] load_history;

    always @(posedge clk) begin
        if (!rst_n)
            load_history <= 2'b11;
        else
            load_history <= {load_history[0], advance & (take_entry | (emit & current_slice == 2'd3))};
    end

    // The precomputed spectrum needs two cycles after each load.
    always @(posedge clk) begin
        if (rst_n && advance && !take_entry && emit && current_slice == 2'd3)
            assert (load_history == 2'b00);
    end

endmodule
