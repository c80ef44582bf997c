# floorplan
# At 832 ps LVT is the logic's default flavor, and SLVT stays with setup
# repair. Synthesis maps to RVT as for the released levels, so the cell area
# and the outline are those of the six-lane slice.
set logic_flavor L
