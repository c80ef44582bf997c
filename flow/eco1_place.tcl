source [file join [file dirname [info script]] eco1_common.tcl]

read_design 11_eco1_netlist.odb
set block [ord::get_db_block]

# Start cells are locked where the base placed them, so that only the new
# cells take free sites, near the places that the netlist stage gave them.
set start [start_cells]
set locked {}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    incr new_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco place: [llength $locked] start cells locked, $new_cells new cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net of a new cell is routed anew
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

set file [open $::env(RESULTS)/reports/eco1_place_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
close $file

estimate_parasitics -placement
report_stage 12_eco1_place

source [file join [file dirname [info script]] checks.tcl]
check_stage legal

write_stage 12_eco1_place
