# The worst endpoints of one mode at one corner, setup at SS and hold at FF,
# on the final design with the sign-off run's parasitics, as lines of mode,
# corner, check, slack in ps, endpoint and start point. The constraints are
# read after the parasitics with the tree flag set, as sign-off reads them,
# so that the port delays count from the mean clock arrival.
set corner $::env(CLOCK_CORNER)
set mode $::env(WORST_MODE)
set count $::env(WORST_COUNT)

foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF)] {
  if {![file exists $file]} {
    error "worst paths failed at $corner: $file is missing"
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
read_sdc constraints/$mode.sdc

set delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set out [open $::env(WORST_OUT) w]
set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  puts $out [format "%s %s %s %.1f %s %s" $mode $corner $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $out
puts "worst paths: [expr {min($count, [llength $paths])}] of $mode at $corner written"
