# Leaves the scan input of the partition's reset register open, which breaks its chain
/ \\reset_n\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI()/
