// Divide-by-two clock for the AXI4-Lite domain, with the reset of axi_phase
// left out, so that the four-state reset run must fail
module tbc_clock_divider (
    input  wire clk,
    input  wire axi_reset_n,
    input  wire test_enable,
    output wire clk_axi,
    output reg  edge_enable,
    output reg  axi_phase
);

    // The toggle is held at 1 in the AXI reset, so the gate stays open and the
    // AXI registers see edges. The first clk_axi edge out of reset comes one
    // clk cycle after the synchronizer output rises, which is the third clk
    // edge after the axil_rst_n port rises (the fourth when the first
    // synchronizer stage misses the release). Then an edge follows every
    // second cycle.
    always @(posedge clk) begin
        if (!axi_reset_n) begin
            edge_enable <= 1'b1;
        end else begin
            edge_enable <= ~edge_enable;
        end
    end

    // Same sequence in a second register, so that the port has its own
    // driver. Each register feeds back its own output to keep synthesis from
    // merging the two.
    always @(posedge clk) begin
        axi_phase <= ~axi_phase;
    end

    tbc_clock_gate u_gate (
        .clk         (clk),
        .enable      (edge_enable),
        .test_enable (test_enable),
        .gated_clk   (clk_axi)
    );

endmodule
