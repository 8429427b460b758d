# tbc_slice settings with the top routing layer one above the target, which the floorplan check must reject

# Floorplan
set die_width 294.084
set die_height 101.250
set core_margin 1.08
set pin_channel 9.0
set macro_halo 2.0
set macro_orientation R0
# Macro row along the north edge, west to east in data-flow order
set macro_row {u_acc0 u_acc1 u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7 u_scale0 u_scale1}

# Pins
set pin_layers_horizontal {M6}
set pin_layers_vertical {M5}
set east_pin_span 55.0

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Power grid
set grid_top_layer M6

# Placement
set place_density 0.60

# Scan
set max_chain_length 250
