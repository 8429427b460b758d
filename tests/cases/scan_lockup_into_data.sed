# Joins the top's lockup latch to the data input of the extractor's reset register, which the lockup latch cone check must reject
/ \\extract_reset_n\$_DFF_P_ /,/;$/s/\.D([^)]*)/.D(scan_lockup_0_q)/
