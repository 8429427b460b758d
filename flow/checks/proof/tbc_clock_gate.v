// Proof model of the project's integrated clock gate (rtl/common): the
// enable, or the test enable, is latched while the clock is low, and the
// clock passes while it is high, as the kit's ICG cell does. The check of
// the return gate's mutant reads it in place of the RTL wrapper, which
// instantiates the kit cell.
module tbc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg open;

    always @* begin
        if (!clk)
            open = enable | test_enable;
    end

    assign gated_clk = clk & open;

endmodule
