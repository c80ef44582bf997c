# floorplan
# outline fixed at the derivative's RTL freeze, where the 52% sizing gave it
set core_width_frozen 228.528
set core_height_frozen 153.360
# The tree memories spread with the wider core: each pin channel takes a
# share of the extra width, which leaves the register port's zone at the
# north-west as wide as in the released slice.
set tree_channel 15.12
