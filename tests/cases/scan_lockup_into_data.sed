# Joins the top's lockup latch to the data input of the reset register of the top's own units and the extractor, which the lockup latch cone check must reject
/ \\unit_reset_n\$_DFF_P_ /,/;$/s/\.D([^)]*)/.D(scan_lockup_0_q)/
