source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_design 2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M7 straps run to the north and south die edges and are the block's
# supply pins, where the chip grid feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset $strap_m5_offset -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch \
  -offset $strap_m6_offset -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
  -offset $strap_m7_offset -snap_to_grid -extend_to_boundary

# edge pairs
# Every memory touches the north or south core edge, a few microns from the
# feeds. A wide M6 pair along each edge hands the memory current from the
# strap ends to the M5 straps at once, so that it does not run down the M7
# straps to the first inner M6 strap and load the whole column below.
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set edge_pair [expr {2 * $strap_edge_width + $strap_edge_spacing}]
foreach offset [list [expr {$strap_edge_width / 2}] [expr {$core_height - $edge_pair}]] {
  add_pdn_stripe -grid core -layer M6 -width $strap_edge_width -spacing $strap_edge_spacing \
    -pitch $strap_m6_pitch -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the rule deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_m6_m7_cut_pitch

# macros
# A memory's supply pins are horizontal M4 bars over its whole width, taken
# by every M5 strap that crosses it. A memory narrower than two core M5
# pitches (a ring memory, 8.36 um) would meet a single strap of one net, so it
# gets M5 straps of its own.
set wide_masters {}
set narrow_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getWidth] < 2 * $strap_m5_pitch * $dbu} {
    lappend narrow_masters [$master getName]
  } else {
    lappend wide_masters [$master getName]
  }
}
set halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]

define_pdn_grid -name macros -macro -cells [lsort -unique $wide_masters] -voltage_domains CORE -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}

define_pdn_grid -name narrow_macros -macro -cells [lsort -unique $narrow_masters] -voltage_domains CORE \
  -halo $halo
add_pdn_stripe -grid narrow_macros -layer M5 -width $narrow_macro_m5_width -pitch $narrow_macro_m5_pitch \
  -offset $narrow_macro_m5_offset
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# pdngen drops a strap that would overlap one of the other net, so an edge
# pair can lose a strap without an error
set edge_width [expr {round($strap_edge_width * $dbu)}]
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
  set edges {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6" || [$wire getDY] != $edge_width} {
        continue
      }
      if {[$wire yMax] <= [$core yMin] + round(2 * $edge_pair * $dbu)} {
        lappend edges south
      } elseif {[$wire yMin] >= [$core yMax] - round(2 * $edge_pair * $dbu)} {
        lappend edges north
      }
    }
  }
  foreach edge {south north} {
    if {$edge ni $edges} {
      error "the $edge edge pair has no $net_name strap"
    }
  }
}

# feed points for the drop analysis, one at each end of every M7 strap
file mkdir $::env(RESULTS)/reports
set feeds [open $::env(RESULTS)/reports/supply_feeds.txt w]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set inset [expr {([$wire xMax] - [$wire xMin]) / 2.0 / $dbu}]
      puts $feeds [format "%s M7 %.3f %.3f" $net_name $x [expr {[$wire yMin] / double($dbu) + $inset}]]
      puts $feeds [format "%s M7 %.3f %.3f" $net_name $x [expr {[$wire yMax] / double($dbu) - $inset}]]
    }
  }
}
close $feeds

write_stage 3_pdn
