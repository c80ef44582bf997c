# the grid's vias down to the neighbor map's supply bars are removed, which
# leaves the macro cut off from the straps above it
set block [ord::get_db_block]
set macro [$block findInst u_neighbor_map.u_sram.u_macro]
set box [$macro getBBox]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
          && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
        odb::dbSBox_destroy $wire
        incr removed
      }
    }
  }
}
puts "case: $removed grid vias over [$macro getName] removed"
