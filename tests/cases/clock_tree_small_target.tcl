# Insertion target of clk far below any tree, which the clock tree check must reject
dict set insertion_targets clk 100
