# floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin 2.16
# the flavor that replaces RVT after the scan swap, none at the released levels
set logic_flavor ""
# outline fixed at the RTL freeze, where the 52% sizing below gave it
set core_width_frozen 221.076
set core_height_frozen 149.040
set macro_halo_x 2.16
set macro_halo_y 1.08
set tree_channel 12.96
set ring_channel 12.96
set bank_channel 12.96
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
# a pin table of another level whose slot a level takes, none here
set slot_pins ""
# port registers, in strips along the edge of their pins
set port_interfaces {west_link {west_*} east_link {east_*} hit {hit_*} trigger {trig_*} register_port {reg_*}}
set port_region_depth 10.8
set port_region_spread 5.4

# power grid
set rail_width 0.018
set strap_m5_width 0.504
set strap_m5_pitch 6.75
set strap_m5_offset 1.62
set strap_m6_width 0.16
set strap_m6_pitch 10.8
set strap_m6_offset 5.4
# M7 takes the widest strap that the kit allows. At this pitch the pattern
# begins and ends with VSS within 1 um of the west and east core edges.
set strap_m7_width 0.544
set strap_m7_pitch 5.76
set strap_m7_offset 1.28
set strap_edge_width 0.544
set strap_edge_spacing 0.144
set narrow_macro_m5_width 0.504
set narrow_macro_m5_pitch 2.7
set narrow_macro_m5_offset 0.5
set via_m6_m7_cut_pitch 0.078

# placement
set place_density 0.62
# spare cells, none at the released levels
set spare_cells {}
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains_core 16
set scan_chains_reg 1

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_macro_buffer BUFx8_ASAP7_75t_L
set clock_max_skew 40
set port_buffer BUFx4_ASAP7_75t_L

# timing repair
# the cells that common.tcl bars, less SLVT, which setup repair may use
set cells_barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}
# The memories have a typical view alone, so setup repair keeps a margin for
# a memory read that is as slow at SS as the cells. Their inputs get a hold
# margin of their own, because a global hold margin that large would pad
# thousands of register ends.
set setup_margin 75
# a level may keep the memory margin on the memory paths alone, with a
# smaller setup_margin elsewhere. The read is the bin memory's 218 ps in its
# view, which the repair's derate multiplies.
set memory_setup_margin 0
set memory_read 218
set hold_margin 10
set memory_hold_margin 20

# global route
# The macros block M1 to M4, so M6 is the only horizontal layer across the
# tree memories, and the straps take part of it. The top two layers keep
# more of their tracks for the global router.
set route_adjustment_lower 0.25
set route_adjustment_upper 0.10
set lower_layers M2-M5
set upper_layers M6-M7

# eco
set eco_rounds 2

# finish
# Decap cells take the larger gaps, largest first: the rows then need 86,000
# fill instances where fillers alone took 461,000.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells {TAPCELL* FILLER* DECAP*}

# a derivative's own values, after the released slice's, in the order listed
if {[info exists ::env(LEVEL_SETTINGS)]} {
  foreach settings $::env(LEVEL_SETTINGS) {
    source $settings
  }
}
