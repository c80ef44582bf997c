# spare cells
# The core is cut into a grid of regions near spare_region um square, and
# each region whose free share (outside the macros and their halos) is at
# least spare_free_share gets one group at the free site nearest its centre.
# A group holds the cells of spare_cells, every input tied low and every
# output open. The detailed placer legalizes them with
# the rest, and they are fixed after it.
proc region_free_share {lx ly ux uy} {
  global macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {($ux - $lx) * ($uy - $ly)}]
  set taken 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set mlx [expr {max($lx, [$box xMin] / double($dbu) - $macro_halo_x)}]
    set mly [expr {max($ly, [$box yMin] / double($dbu) - $macro_halo_y)}]
    set mux [expr {min($ux, [$box xMax] / double($dbu) + $macro_halo_x)}]
    set muy [expr {min($uy, [$box yMax] / double($dbu) + $macro_halo_y)}]
    if {$mux > $mlx && $muy > $mly} {
      set taken [expr {$taken + ($mux - $mlx) * ($muy - $mly)}]
    }
  }
  return [expr {1.0 - $taken / $area}]
}

proc spare_point_is_free {x y} {
  global macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] / double($dbu) - $macro_halo_x - 4.0 && $x < [$box xMax] / double($dbu) + $macro_halo_x + 4.0
        && $y > [$box yMin] / double($dbu) - $macro_halo_y - 2.0 && $y < [$box yMax] / double($dbu) + $macro_halo_y + 2.0} {
      return 0
    }
  }
  return 1
}

proc insert_spare_groups {} {
  global spare_region spare_free_share spare_cells spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ly [expr {[$core yMin] / double($dbu)}]
  set core_ux [expr {[$core xMax] / double($dbu)}]
  set core_uy [expr {[$core yMax] / double($dbu)}]
  set columns [expr {max(1, round(($core_ux - $core_lx) / $spare_region))}]
  set rows [expr {max(1, round(($core_uy - $core_ly) / $spare_region))}]
  set width [expr {($core_ux - $core_lx) / $columns}]
  set height [expr {($core_uy - $core_ly) / $rows}]
  set tie_master [$db findMaster $spare_tie]
  set groups 0

  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set lx [expr {$core_lx + $column * $width}]
      set ly [expr {$core_ly + $row * $height}]
      set ux [expr {$lx + $width}]
      set uy [expr {$ly + $height}]
      set share [region_free_share $lx $ly $ux $uy]
      if {$share < $spare_free_share} {
        puts [format "spare region r%dc%d: %.0f%% free, no group" $row $column [expr {100 * $share}]]
        continue
      }

      # free point nearest the centre, on a 1 um grid
      set cx [expr {($lx + $ux) / 2}]
      set cy [expr {($ly + $uy) / 2}]
      set best ""
      for {set x [expr {ceil($lx) + 3}]} {$x < $ux - 3} {set x [expr {$x + 1.0}]} {
        for {set y [expr {ceil($ly) + 1}]} {$y < $uy - 1} {set y [expr {$y + 1.0}]} {
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {($best eq "" || $distance < [lindex $best 0]) && [spare_point_is_free $x $y]} {
            set best [list $distance $x $y]
          }
        }
      }
      if {$best eq ""} {
        error "spare region r${row}c${column} has no free point"
      }
      lassign $best distance x y

      # Each input gets a tie cell of its own, because repair would split a
      # shared tie net into one tie a pin anyway, with unfixed cells.
      set group "spare_r${row}c${column}"
      set placed {}
      foreach {name master_name} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "spare cell $master_name not found"
        }
        set inst [odb::dbInst_create $block $master ${group}_$name]
        lappend placed $inst
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set pin [$mterm getName]
          set tie_net [odb::dbNet_create $block ${group}_${name}_${pin}_low]
          set tie [odb::dbInst_create $block $tie_master ${group}_${name}_${pin}_tie]
          [$tie findITerm L] connect $tie_net
          [$inst findITerm $pin] connect $tie_net
          lappend placed $tie
        }
      }
      # a few rows of about 6 um, which the legalizer then fits in
      set offset 0
      set row_offset 0
      foreach inst $placed {
        if {$offset > 6 * $dbu} {
          set offset 0
          incr row_offset [[$inst getMaster] getHeight]
        }
        $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round($y * $dbu) + $row_offset}]
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
      }
      puts [format "spare group %s at %.1f %.1f (%.0f%% free)" $group $x $y [expr {100 * $share}]]
      incr groups
    }
  }
  global_connect
  puts "spare groups: $groups"
}

proc fix_spare_groups {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spare cells fixed: $count"
}
