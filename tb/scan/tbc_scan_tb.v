// Scan shift testbench for one level's netlist
`timescale 1ns / 1ps

module tbc_scan_tb;

    // Chain lengths and polarities from the tracer
    `include "scan_chains.vh"

    localparam REPORTS_PER_CHAIN = 4;

    reg clk;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    reg [CHAINS-1:0] pattern [0:CYCLES-1];

    // Level under test
    `include "scan_instance.vh"

    // 100 MHz shift clock
    initial clk = 1'b0;
    always #5 clk = ~clk;

    integer seed;
    integer random;
    integer cycle;
    integer chain;
    integer length;
    integer checked;
    integer wrong;
    integer wrong_chains;
    integer chain_wrong [0:CHAINS-1];
    reg expected;

    initial begin
        // Pattern, one draw per bit
        seed = 1;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                random = $random(seed);
                pattern[cycle][chain] = random[0];
            end
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_wrong[chain] = 0;
        end
        checked = 0;
        wrong = 0;
        wrong_chains = 0;
        scan_in = {CHAINS{1'b0}};

        // Shift
        // Inputs change and outputs are compared at the falling edge, half a
        // period away from the capturing edge. A chain of n flops shows at
        // its output the bit that was applied n falling edges earlier.
        for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = LENGTHS[16 * chain +: 16];
                if (cycle >= length) begin
                    expected = pattern[cycle - length][chain] ^ INVERTED[chain];
                    checked = checked + 1;
                    if (scan_out[chain] !== expected) begin
                        wrong = wrong + 1;
                        if (chain_wrong[chain] == 0) begin
                            wrong_chains = wrong_chains + 1;
                        end
                        if (chain_wrong[chain] < REPORTS_PER_CHAIN) begin
                            $display("FAIL  chain %0d cycle %0d bit %0d: expected %b, got %b",
                                     chain, cycle, cycle - length, expected, scan_out[chain]);
                        end
                        chain_wrong[chain] = chain_wrong[chain] + 1;
                    end
                end
            end
            if (cycle < CYCLES) begin
                scan_in = pattern[cycle];
            end
        end

        // Result line for the check script
        $display("shifted %0d cycles, compared %0d bits, %0d wrong in %0d chains",
                 CYCLES, checked, wrong, wrong_chains);
        $finish;
    end

endmodule
