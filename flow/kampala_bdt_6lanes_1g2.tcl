# floorplan
# At 832 ps LVT is the logic's default flavor, and SLVT stays with setup
# repair. Synthesis maps to RVT as for the released levels, so the cell area
# and the outline are those of the six-lane slice.
set logic_flavor L
# The grade takes the six-lane slice's slot in the chip, so its pins are
# placed from that slice's table, not by the pin placer.
set slot_pins flow/kampala_bdt_6lanes_pins.txt

# spare cells
# The kit has no multiplexer cell, so the AO22 serves as one with an inverter
# of the group on its select.
set spare_region 35
set spare_free_share 0.5
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  inverter_0 INVx1_ASAP7_75t_L
  inverter_1 INVx1_ASAP7_75t_L
  buffer BUFx2_ASAP7_75t_L
  multiplexer AO22x1_ASAP7_75t_L
  flop DFFHQNx1_ASAP7_75t_L
}

# timing repair
# The 75 ps margin of the memories' typical-only view is kept on the paths
# into and out of the memories. Every other path keeps 20 ps, because at 832
# ps a margin of 75 ps everywhere took SLVT past a tenth of the instances.
set setup_margin 20
set memory_setup_margin 75
# Sign-off's extraction reads up to 5 ps less hold at the memory inputs than
# the flow's, so they are repaired to 25 ps to keep 20 ps at sign-off.
set memory_hold_margin 25
