set ::env(CORNERS) "slow fast"
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
read_design 9_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_parasitics 10_eco_routed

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
