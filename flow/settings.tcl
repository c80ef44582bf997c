# floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin 2.16
set macro_halo_x 2.16
set macro_halo_y 1.08
set tree_channel 12.96
set ring_channel 12.96
set bank_channel 12.96
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
set strap_m5_width 0.504
set strap_m5_pitch 6.75
set strap_m5_offset 1.62
set strap_m6_width 0.16
set strap_m6_pitch 10.8
set strap_m6_offset 5.4
set strap_m7_width 0.544
set strap_m7_pitch 5.12
set strap_m7_offset 1.28
set via_m6_m7_cut_pitch 0.078

# placement
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains_core 16
set scan_chains_reg 1
