// Extraction table walker and the configuration access to the table
//
// The walker reads the page of the trigger at the head of the queue at most
// every second cycle and stays at most four entries ahead of the beat
// sequencer. A configuration access goes ahead of the walk. The
// trigger is popped when the entry with length 0, or entry 63, comes out of
// the memory, and a read already issued behind that entry is dropped by its
// generation bit.
module tbc_extract_walker (
    input  wire        clk,
    input  wire        rst_n,

    // trigger queue head
    input  wire        head_valid,
    input  wire [1:0]  head_page,
    output wire        head_pop,

    // entries to the address unit
    output wire        entry_valid,
    output wire        entry_token,
    output wire        entry_end,
    output wire [7:0]  entry_channel,
    output wire [1:0]  entry_depth,
    output wire [15:0] entry_offset,
    output wire [15:0] entry_length,
    output wire [12:0] entry_prefix,
    input  wire [1:0]  items_taken,

    // table memory
    output wire        table_enable,
    output wire        table_write,
    output wire [7:0]  table_addr,
    output wire [63:0] table_wdata,
    input  wire [63:0] table_rdata,

    // configuration access
    input  wire        cfg_table_req,
    input  wire        cfg_table_write,
    input  wire [7:0]  cfg_table_addr,
    input  wire [63:0] cfg_table_wdata,
    output reg         cfg_table_ack,
    output reg  [63:0] cfg_table_rdata,

    output wire        busy
);

    // entry queue slots of the address unit
    localparam SLOTS = 4;

    reg [5:0]  index;
    reg        stopped;
    reg        generation;
    reg        read_last;
    reg [2:0]  outstanding;

    reg        read_valid;
    reg        read_generation;
    reg        read_final;

    reg        stage_valid;
    reg        stage_generation;
    reg        stage_final;
    reg [7:0]  stage_channel;
    reg [1:0]  stage_depth;
    reg [15:0] stage_offset;
    reg [15:0] stage_length;
    reg [12:0] stage_prefix;

    reg        request;
    reg        request_write;
    reg [7:0]  request_addr;
    reg [63:0] request_wdata;
    reg        served;
    reg        granted;

    // port arbitration, configuration access first
    // A request is granted in its first cycle in the request register, and
    // never in the first cycle of the reset, so the top can tell from its
    // own view of the reset whether a table write cut by it was carried out.
    wire waiting = request & !served;
    wire walk_read = head_valid & !stopped & !read_last & (outstanding < SLOTS) & !waiting;
    wire grant = waiting & rst_n;

    assign table_enable = walk_read | grant;
    assign table_write = grant & request_write;
    assign table_addr = walk_read ? {head_page, index} : request_addr;
    assign table_wdata = request_wdata;

    // entry decode
    wire stage_current = stage_valid & (stage_generation == generation);
    wire stage_dropped = stage_valid & !stage_current;
    wire stage_empty = (stage_length == 16'd0);

    assign head_pop = stage_current & (stage_empty | stage_final);

    assign entry_valid = stage_current;
    assign entry_token = stage_empty;
    assign entry_end = stage_final & !stage_empty;
    assign entry_channel = stage_channel;
    assign entry_depth = stage_depth;
    assign entry_offset = stage_offset;
    assign entry_length = stage_length;
    assign entry_prefix = stage_prefix;

    wire [2:0] outstanding_next = outstanding
                                + {2'd0, walk_read}
                                - {2'd0, stage_dropped}
                                - {1'b0, items_taken};

    // walk state
    always @(posedge clk) begin
        if (!rst_n) begin
            index <= 6'd0;
            stopped <= 1'b0;
            generation <= 1'b0;
            read_last <= 1'b0;
            outstanding <= 3'd0;
            read_valid <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            read_last <= walk_read;
            outstanding <= outstanding_next;
            read_valid <= walk_read;
            stage_valid <= read_valid;
            if (head_pop) begin
                index <= 6'd0;
                stopped <= 1'b0;
                generation <= !generation;
            end else if (walk_read) begin
                index <= index + 6'd1;
                stopped <= (index == 6'd63);
            end
        end
    end

    // read pipeline, data only
    always @(posedge clk) begin
        read_generation <= generation;
        read_final <= (index == 6'd63);
        stage_generation <= read_generation;
        stage_final <= read_final;
        stage_channel <= table_rdata[7:0];
        stage_depth <= table_rdata[9:8];
        stage_offset <= table_rdata[31:16];
        stage_length <= table_rdata[47:32];
        stage_prefix <= table_rdata[60:48];
    end

    // configuration access handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
            served <= 1'b0;
            granted <= 1'b0;
            cfg_table_ack <= 1'b0;
        end else begin
            request <= cfg_table_req;
            served <= grant | (served & request);
            granted <= grant;
            cfg_table_ack <= granted;
        end
    end

    // The request fields are sampled every cycle. The top holds them with
    // the request, so they are stable by the time the access is granted.
    always @(posedge clk) begin
        request_write <= cfg_table_write;
        request_addr <= cfg_table_addr;
        request_wdata <= cfg_table_wdata;
        if (granted)
            cfg_table_rdata <= table_rdata;
    end

    assign busy = head_valid
                | read_valid
                | stage_valid
                | (outstanding != 3'd0)
                | request
                | served
                | granted
                | cfg_table_ack;

endmodule
