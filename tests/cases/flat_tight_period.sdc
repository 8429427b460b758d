# Core clock at 2 GHz, which the flat timing check must reject for setup
create_clock -name clk -period 500 [get_ports clk]
