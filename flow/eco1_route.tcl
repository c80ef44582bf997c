source [file join [file dirname [info script]] eco1_common.tcl]

read_design 12_eco1_place.odb
eco_repair_options
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file delete $::env(RESULTS)/reports/eco1_routed_nets.txt

route_touched 13_eco1_route
read_parasitics 13_eco1_route

# Repair rounds on the routed wires, as at the base level's ECO stage, with
# every start cell held. New and resized cells are placed and their nets
# routed again.
set start [start_cells]
for {set round 1} {$round <= $eco_repair_rounds && [violations] > 0} {incr round} {
  puts "eco repair round $round"
  set held {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      lappend held [get_cells [$inst getName]]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set_dont_touch $held
  set pins_before [net_pins]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  repair_corners $eco_setup_margin $eco_hold_margin
  unset_dont_touch $held
  detailed_placement
  global_connect
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  clear_touched $pins_before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  route_touched 13_eco1_route_$round
  read_parasitics 13_eco1_route
}

# Start cells may take a faster flavor in place, which keeps their
# footprint. Their pins differ a little between flavors, so their nets are
# routed again, and the margin is checked once more on the new wires.
for {set pass 1} {$pass <= $eco_flavor_passes} {incr pass} {
  set swapped [swap_flavors $eco_setup_margin $eco_flavor_swaps]
  puts "eco flavors: pass $pass, [llength $swapped] cells swapped"
  if {[llength $swapped] == 0} {
    break
  }
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  route_touched 13_eco1_route_flavor_$pass
  read_parasitics 13_eco1_route
}

check_placement
report_stage 13_eco1_route

source [file join [file dirname [info script]] checks.tcl]
check_stage legal

write_stage 13_eco1_route
