// AXI4-Lite slave, one transaction at a time
//
// Every ready is a register that rises in the clk_axi cycle after the slave
// has seen the valid signals, so the choice between a waiting write and a
// waiting read is made before either is accepted. A write needs awvalid and
// wvalid together and wins over a read. The accepted access goes to the
// register file as a one-cycle start, and the response is sent when the
// register file reports it done.
module tbc_axil_slave (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [15:0] s_axil_awaddr,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    output reg  [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    input  wire [15:0] s_axil_araddr,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,

    output reg         access_start,
    output reg         access_write,
    output reg  [15:0] access_address,
    output reg  [31:0] access_wdata,
    output reg  [3:0]  access_strobe,
    input  wire        access_done,
    input  wire        access_error,
    input  wire [31:0] access_rdata
);

    localparam IDLE           = 3'd0;
    localparam WRITE_ACCEPT   = 3'd1;
    localparam READ_ACCEPT    = 3'd2;
    localparam ACCESS         = 3'd3;
    localparam WRITE_RESPONSE = 3'd4;
    localparam READ_RESPONSE  = 3'd5;

    localparam OKAY   = 2'b00;
    localparam SLVERR = 2'b10;

    reg [2:0] state;
    reg       write_ready;

    assign s_axil_awready = write_ready;
    assign s_axil_wready  = write_ready;

    // transaction sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state          <= IDLE;
            write_ready    <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_bvalid  <= 1'b0;
            s_axil_bresp   <= OKAY;
            s_axil_rvalid  <= 1'b0;
            s_axil_rresp   <= OKAY;
            s_axil_rdata   <= 32'd0;
            access_start   <= 1'b0;
            access_write   <= 1'b0;
        end else begin
            access_start <= 1'b0;

            case (state)
                IDLE: begin
                    if (s_axil_awvalid && s_axil_wvalid) begin
                        write_ready <= 1'b1;
                        state       <= WRITE_ACCEPT;
                    end else if (s_axil_arvalid) begin
                        s_axil_arready <= 1'b1;
                        state          <= READ_ACCEPT;
                    end
                end

                // The valid signals must stay up until the handshake, so the
                // transfer takes place at the end of this cycle.
                WRITE_ACCEPT: begin
                    write_ready  <= 1'b0;
                    access_start <= 1'b1;
                    access_write <= 1'b1;
                    state        <= ACCESS;
                end

                READ_ACCEPT: begin
                    s_axil_arready <= 1'b0;
                    access_start   <= 1'b1;
                    access_write   <= 1'b0;
                    state          <= ACCESS;
                end

                ACCESS: begin
                    if (access_done && access_write) begin
                        s_axil_bvalid <= 1'b1;
                        s_axil_bresp  <= access_error ? SLVERR : OKAY;
                        state         <= WRITE_RESPONSE;
                    end else if (access_done) begin
                        s_axil_rvalid <= 1'b1;
                        s_axil_rresp  <= access_error ? SLVERR : OKAY;
                        s_axil_rdata  <= access_error ? 32'd0 : access_rdata;
                        state         <= READ_RESPONSE;
                    end
                end

                WRITE_RESPONSE: begin
                    if (s_axil_bready) begin
                        s_axil_bvalid <= 1'b0;
                        state         <= IDLE;
                    end
                end

                READ_RESPONSE: begin
                    if (s_axil_rready) begin
                        s_axil_rvalid <= 1'b0;
                        state         <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // address and data, used only after the start pulse
    always @(posedge clk) begin
        if (state == WRITE_ACCEPT) begin
            access_address <= s_axil_awaddr;
            access_wdata   <= s_axil_wdata;
            access_strobe  <= s_axil_wstrb;
        end else if (state == READ_ACCEPT) begin
            access_address <= s_axil_araddr;
        end
    end

endmodule
