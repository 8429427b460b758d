# tbc_top implementation settings

# Floorplan
# Outline fixed at RTL freeze
set die_width 379.512
set die_height 461.160
set core_margin 1.08
set partitions {tbc_slice tbc_extract}
set partition_channel 12.0
set scan_ring 10.0
set ingest_strip 10.0
set output_strip 10.0
set partition_halo 2.0

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Clock tree
set root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set free_buffer BUFx12_ASAP7_75t_L
set line_buffer BUFx16f_ASAP7_75t_L
set start_buffer BUFx12_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
set tap_offset 2.0
# Trunk buffers stand in the middle of the west strip, every 80 um along a
# channel.
set strip_offset 4.5
set trunk_spacing 80.0
set line_spacing 80.0
# Delays at SS with placement parasitics: a trunk or line repeater with its
# 80 um about 47 ps and a short buffer about 30 ps. The lines repeat like
# the trunk, since the groups behind the extractor are as far from the clk
# pin as the extractor's own pin.
set line_stage 47.0
set pad_stage 30.0
set register_gate_master ICGx3_ASAP7_75t_R
# The output skid buffer's registers take out_tready through the enables of
# all 130 bits of both entries, and with the 450 ps budget counted from the
# mean late arrival against their own early one, run r13's top missed setup
# there by 9.8 ps at SS after its ECO. They end 25 ps after the others,
# which keeps them within the 50 ps that the ports allow.
# The line estimates missed two groups on run r19's final layout (SS): the
# free registers behind the extractor's fourth band (the core registers'
# table and read words) arrived 54 ps before the mean of the top's port
# registers, over the 50 ps that the ports allow, and 25 ps before every
# other group; the stream 3 skid buffer's gate arrived 25 to 32 ps after
# those of streams 0 to 2, which left its input paths 3.1 ps short of hold
# at FF in flat timing. Their targets move by the measured error.
set group_delays {u_output.u_gate.u_icg 25.0 clock_free_u_extract_3 45.0 u_ingest3.u_gate.u_icg -25.0}
set free_fanout 40
# A band of free registers ends at a gap of more than 20 um, and the lines
# find their paths on a 2 um grid, a sixth of a channel's width.
set free_gap 20.0
set path_grid 2.0
# clk_axi is made again after the tree, so that its registers are balanced
# with the rest of clk's, and no repair clones the divider's clock gate.
set generated_clocks_after_tree 1
set repair_options {-skip_gate_cloning}
# Repair runs with the slow corner alone, and hold is repaired once after
# the tree in a session with the fast corner alone (hold.tcl).
set hold_repair_alone 1
# The ports of five partitions need hold buffers at FF, which can take more
# than the repair's default of a fifth of the top's cells.
set hold_buffer_percent 40

# Routing
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25

# Power grid
set grid_top_layer M9
set bump_pitch 50.0
set bump_size 16.0

# Placement
set place_density 0.60

# Scan
set max_chain_length 250
