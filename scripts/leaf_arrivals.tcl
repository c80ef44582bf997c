# The late clock arrival at every sink of the named clock nets, at one corner,
# on a design with the sign-off run's parasitics, as lines of corner, net,
# sink and arrival in ps.
set corner $::env(CLOCK_CORNER)

foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF)] {
  if {![file exists $file]} {
    error "leaf arrivals failed at $corner: $file is missing"
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $::env([dict get {SS LIBERTY_SLOW FF LIBERTY_FAST} $corner]) {
  read_liberty $library
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set out [open $::env(LEAF_OUT) w]
foreach name $::env(LEAF_NETS) {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "leaf arrivals failed at $corner: no net $name"
  }
  set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $sinks] == 0} {
    error "leaf arrivals failed at $corner: $name has no sink"
  }
  foreach pin $sinks {
    puts $out [format "%s %s %s %.1f" $corner $name [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
close $out
