set ::env(CORNERS) "slow fast"
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
read_design 9_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_parasitics 10_eco_routed

# repeaters from the level's list
# A listed load pin gets a repeater of its own, placed halfway along the
# straight line from its driver. The list names long branches whose slew
# sign-off reads above the limit while this timer, whose wire model leaves
# out most of the slew that the wire's resistance adds, does not.
set repeater_list [file join [file dirname [info script]] $::env(LEVEL)_repeaters.txt]
if {[file exists $repeater_list]} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set file [open $repeater_list]
  set repeaters {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line pin master
    lappend repeaters $pin $master
  }
  close $file

  global_route -start_incremental
  set index 0
  foreach {pin master} $repeaters {
    lassign [split $pin /] name term
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [set load [$inst findITerm $term]] eq "NULL" || [set net [$load getNet]] eq "NULL"} {
      error "repeater list: no connected pin $pin"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "repeater list: the net of $pin has no driver cell"
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] load_x load_y
    set branch [odb::dbNet_create $block eco_repeater_net_$index]
    set repeater [odb::dbInst_create $block [$db findMaster $master] eco_repeater_$index]
    $load disconnect
    $load connect $branch
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $branch
    $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $repeater setPlacementStatus PLACED
    puts "repeater eco_repeater_$index ($master) for $pin on [$net getName]"
    incr index
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS)/reports/10_eco_drc.rpt -verbose 1
  read_parasitics 10_eco_routed
}

# Only a layout with violations left is changed. A round repairs on the
# extracted wires, places the new and resized cells, and routes again only
# the nets that these touch, whose wires the repair has taken off. Sign-off's
# extraction read hold up to 5 ps worse than this one at the macro inputs,
# so hold is held to its margin here too.
proc violations {} {
  global hold_margin
  set count 0
  foreach corner [corner_names] {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0
        || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $hold_margin} {
      incr count
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

for {set round 1} {$round <= $eco_rounds && [violations] > 0} {incr round} {
  puts "eco round $round"
  global_route -start_incremental
  repair_corners 0 $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS)/reports/10_eco_drc.rpt -verbose 1
  read_parasitics 10_eco_routed
}

check_placement
check_antennas -report_file $::env(RESULTS)/reports/10_eco_antenna.txt
report_stage 10_eco

source [file join [file dirname [info script]] checks.tcl]
check_stage legal

write_stage 10_eco
