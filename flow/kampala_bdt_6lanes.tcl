# floorplan
# outline fixed at the derivative's RTL freeze, where the 52% sizing gave it
set core_width_frozen 228.528
set core_height_frozen 153.360
# The tree memories spread with the wider core: each pin channel takes a
# share of the extra width, which leaves the register port's zone at the
# north-west as wide as in the released slice.
set tree_channel 15.12

# power grid
# On the taller core the released offset puts the last regular M6 strap
# (VDD) where the north edge pair's VSS strap lies, and pdngen then drops the
# latter. This offset keeps the regular straps clear of both edge pairs.
set strap_m6_offset 3.24
