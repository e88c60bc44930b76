# Stage settings for kalonji_btb

set design kalonji_btb
set platform_dir $::env(PLATFORM_DIR)

# Libraries
set threshold_flavours {LVT RVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Floorplan
# The outline was sized at RTL freeze for 50% starting utilization at 1.25:1, and stays fixed.
set core_utilization 0.50
set aspect_ratio 1.25
set die_width 175.878
set die_height 140.670
set core_margin_rows 4
set keepout_size 25.0
set corridor_width 10.0
set corridor_layer M7
set trunk_layers M6-M7
set even_bank_keepout_gap 2.0
set pin_channel_width 8.0
set macro_halo 2.0
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_layer M6
set pin_corridor_clearance 1.0

# Power grid
set top_supply_layer M9

# Placement
set place_density 0.60
set dfm_padding_sites 1
set dfm_min_signal_pins 5

# Electrical repair after the tree, in percent of the Liberty limits
# R06 ended with one pin 0.8 ps over the 320 ps slew limit at FF after extraction, with the
# repair aimed at the limit itself on estimated wires.
set slew_margin 20
set cap_margin 20

# Scan
set scan_chain_count 8

# Spare groups
# About 20 um apart, so that every logic cell lies within about 15 um of a group.
set spare_pitch 20.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
