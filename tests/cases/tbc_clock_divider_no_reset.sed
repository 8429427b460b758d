# The clock divider with the reset of axi_phase left out, so that the four-state reset run must fail
/^        if (!axi_reset_n) begin$/{
N
N
N
N
s/^ *if (!axi_reset_n) begin\n *axi_phase <= 1'b1;\n *end else begin\n\( *\)    \(axi_phase <= ~axi_phase;\)\n *end$/\1\2/
}
