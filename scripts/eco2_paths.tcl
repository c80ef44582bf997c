# The worst path through the output of every spare cell that ECO 2 takes, in
# one mode at one corner (setup at SS, hold at FF), on the final design with
# the sign-off run's parasitics, as lines of mode, corner, check, slack in ps,
# cell, endpoint and start point. The constraints are read after the
# parasitics with the tree flag set, as sign-off reads them.
set corner $::env(CLOCK_CORNER)
set mode $::env(WORST_MODE)

foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(ECO2_CELLS)] {
  if {![file exists $file]} {
    error "eco2 paths failed at $corner: $file is missing"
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
set file [open $::env(ECO2_CELLS)]
set cells [split [string trim [read $file]] "\n"]
close $file
if {[llength $cells] == 0} {
  error "eco2 paths failed at $corner: no cell in $::env(ECO2_CELLS)"
}

set out [open $::env(WORST_OUT) w]
set unreached 0
foreach cell $cells {
  set pins [get_pins -quiet $cell/* -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "eco2 paths failed at $corner: $cell has [llength $pins] output pins"
  }
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%s %s %s none %s" $mode $corner $check $cell]
    incr unreached
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%s %s %s %.1f %s %s %s" $mode $corner $check [get_property $path slack] $cell \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $out
puts "eco2 paths: [llength $cells] cells at $mode $corner, $unreached without a timed path"
