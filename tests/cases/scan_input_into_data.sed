# Joins the partition's first scan input to the data input of its reset register, which the scan input cone check must reject
/ \\reset_n\$_DFF_P_ /,/;$/s/\.D([^)]*)/.D(scan_in[0])/
