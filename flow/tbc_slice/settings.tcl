# tbc_slice implementation settings

# Floorplan
# Outline fixed at RTL freeze
set die_width 294.084
set die_height 101.250
set core_margin 1.08
set pin_channel 9.0
set macro_halo 2.0
set macro_orientation R0
# Macro row along the north edge, west to east in data-flow order
set macro_row {u_acc0 u_acc1 u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7 u_scale0 u_scale1}

# Pins
# One horizontal layer only: u_slice2 and u_slice3 are mirrored, and no
# offset puts mirrored M4 and M6 pins on their tracks at once.
set pin_layers_horizontal {M6}
set pin_layers_vertical {M5}
set east_pin_span 55.0

# Clock tree
# Regions of the trunk, as columns and rows over the registers
set clock_regions {4 1}
# Leaf buffers of the builder's leaf trees, which then get no dummy loads
set leaf_buffer BUFx4_ASAP7_75t_L

# Routing
set min_routing_layer M2
set max_routing_layer M6
# Every macro pin's net runs through the logic band under the macro row,
# where the stock derating of 0.25 left global routing short of tracks
# after 40 rounds of overflow removal. 0.15 routes it without overflow.
set routing_adjustment 0.15

# Power grid
set grid_top_layer M6

# Placement
set place_density 0.60

# Scan
set max_chain_length 250
