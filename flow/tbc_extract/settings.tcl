# tbc_extract implementation settings

# Floorplan
# Outline fixed at RTL freeze
set die_width 53.406
set die_height 142.290
set core_margin 1.08
set pin_channel 9.0
set macro_halo 2.0
set macro_orientation R0

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Clock tree
# Regions of the trunk, as columns and rows over the registers
set clock_regions {1 4}
# About 2,000 port registers of the returns and done counts need hold
# buffers at FF, more than the repair's default of a fifth of the cells.
set hold_buffer_percent 40

# Routing
set min_routing_layer M2
set max_routing_layer M6
# The return buses enter at the north and south edges, 144 pins each in
# 53 um, where the stock derating left one track short per gcell.
set routing_adjustment 0.15

# Power grid
set grid_top_layer M6

# Placement
set place_density 0.65

# Scan
set max_chain_length 250
