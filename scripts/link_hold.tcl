# The worst hold slack into each side's link outputs and out of its link
# inputs at FF in the functional mode, on the final design with the sign-off
# run's parasitics. The constraints are read as in worst_paths.tcl, so both
# sides count their minimum delay of 0 ps from the mean clock arrival.
set corner FF

foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF)] {
  if {![file exists $file]} {
    error "link hold failed: $file is missing"
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $::env(LIBERTY_FAST) {
  read_liberty $library
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

foreach side {west east} {
  foreach direction {output input} {
    set ports [get_ports ${side}_[dict get {output out input in} $direction]_*]
    if {$direction eq "output"} {
      set paths [find_timing_paths -to $ports -path_delay min -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $ports -path_delay min -group_path_count 1]
    }
    if {[llength $paths] != 1 || ![string is double -strict [get_property $paths slack]]} {
      error "link hold failed: no timed $side $direction path"
    }
    set point [expr {$direction eq "output" ? [get_property $paths endpoint] : [get_property $paths startpoint]}]
    puts [format "link_hold_ps %s %s %s slack %.1f port %s" $corner $side $direction \
      [get_property $paths slack] [get_full_name $point]]
  }
}
puts "link hold: worst slack of each side and direction at FF, with the constraints' hold uncertainty"
