source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_design 2_floorplan.odb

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
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the rule deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_m6_m7_cut_pitch

# macros
# The M5 straps cross every macro, whose supply pins are horizontal M4
# bars over its whole width.
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# feed points for the drop analysis, one at each end of every M7 strap
set dbu [$block getDbUnitsPerMicron]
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
