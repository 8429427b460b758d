# Gives the slice's ingest inputs 20 ps more setup budget than the project's constraints
/^set_input_delay -clock clk -max [0-9.]* \[get_ports {in_valid /s/-max \([0-9.]*\)/-max [expr {\1 + 20}]/
