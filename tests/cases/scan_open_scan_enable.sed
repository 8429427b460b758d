# Leaves the scan enable of the partition's reset register open, so that its chain shifts unknown bits
/ \\reset_n\$_DFF_P_ /,/;$/s/\.SE([^)]*)/.SE()/
