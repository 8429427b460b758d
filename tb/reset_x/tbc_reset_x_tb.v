// Control outputs of the top after both resets, from an unknown start
`timescale 1ns / 1ps

module tbc_reset_x_tb;
  localparam RESET_CYCLES = 8;
  localparam CHECK_CYCLES = 500;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg axil_rst_n = 1'b1;

  always #0.5 clk = ~clk;

  wire [91:0] scan_out;
  wire [3:0] ch_tready;
  wire trig_tready;
  wire out_tvalid;
  wire [127:0] out_tdata;
  wire out_tlast;
  wire out_tuser;
  wire axi_phase;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire [1:0] s_axil_bresp;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  // Inputs idle, every ready high
  tbc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(92'd0),
    .scan_out(scan_out),
    .ch0_tvalid(1'b0),
    .ch0_tready(ch_tready[0]),
    .ch0_tdata(64'd0),
    .ch0_tuser(1'b0),
    .ch1_tvalid(1'b0),
    .ch1_tready(ch_tready[1]),
    .ch1_tdata(64'd0),
    .ch1_tuser(1'b0),
    .ch2_tvalid(1'b0),
    .ch2_tready(ch_tready[2]),
    .ch2_tdata(64'd0),
    .ch2_tuser(1'b0),
    .ch3_tvalid(1'b0),
    .ch3_tready(ch_tready[3]),
    .ch3_tdata(64'd0),
    .ch3_tuser(1'b0),
    .trig_tvalid(1'b0),
    .trig_tready(trig_tready),
    .trig_tdata(64'd0),
    .out_tvalid(out_tvalid),
    .out_tready(1'b1),
    .out_tdata(out_tdata),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .axi_phase(axi_phase),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(16'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'hf),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(16'd0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  // Control outputs, one bit each
  localparam CONTROLS = 19;

  wire [CONTROLS-1:0] controls = {
    ch_tready[0], ch_tready[1], ch_tready[2], ch_tready[3],
    trig_tready,
    out_tvalid, out_tlast, out_tuser,
    axi_phase,
    s_axil_awready, s_axil_wready,
    s_axil_bvalid, s_axil_bresp[1], s_axil_bresp[0],
    s_axil_arready,
    s_axil_rvalid, s_axil_rresp[1], s_axil_rresp[0],
    ^scan_out
  };

  reg [8*16-1:0] names [0:CONTROLS-1];

  initial begin
    names[18] = "ch0_tready";
    names[17] = "ch1_tready";
    names[16] = "ch2_tready";
    names[15] = "ch3_tready";
    names[14] = "trig_tready";
    names[13] = "out_tvalid";
    names[12] = "out_tlast";
    names[11] = "out_tuser";
    names[10] = "axi_phase";
    names[9] = "s_axil_awready";
    names[8] = "s_axil_wready";
    names[7] = "s_axil_bvalid";
    names[6] = "s_axil_bresp[1]";
    names[5] = "s_axil_bresp[0]";
    names[4] = "s_axil_arready";
    names[3] = "s_axil_rvalid";
    names[2] = "s_axil_rresp[1]";
    names[1] = "s_axil_rresp[0]";
    names[0] = "scan_out";
  end

  integer cycle;
  integer errors;
  integer i;
  reg checking;
  reg [CONTROLS-1:0] reported;

  initial begin
    errors = 0;
    checking = 1'b0;
    reported = 0;

    // Registers start unknown. Both resets then last exactly their minimum
    // length, released away from the clock edge.
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("reset released at %0.1f ns", $realtime);

    checking = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) @(negedge clk);
    checking = 1'b0;

    if (errors == 0) begin
      $display("RESET_X PASS %0d control outputs known in each of %0d cycles after reset", CONTROLS,
               CHECK_CYCLES);
    end else begin
      $display("RESET_X FAIL %0d unknown samples of control outputs after reset", errors);
    end
    $finish;
  end

  // Sample just before each rising edge, first report of each output printed
  always @(negedge clk) begin
    if (checking) begin
      for (i = 0; i < CONTROLS; i = i + 1) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          errors = errors + 1;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("FAIL %0s is %b at %0.1f ns", names[i], controls[i], $realtime);
          end
        end
      end
    end
  end
endmodule
