# One line for a port: its name, direction, and worst setup and hold slack
# in ps ("INF" where no timed path runs through it). Under the same netlist,
# parasitics and clocks, two sets of constraints give a port the same slacks
# only if they give it the same delays.
proc port_timing {port} {
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks [format %.3f $slack]
    } else {
      lappend slacks INF
    }
  }
  return [list [get_full_name $port] [get_property $port direction] {*}$slacks]
}
