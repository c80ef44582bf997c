# Reads the final design at one corner with the sign-off run's parasitics.
# The SDC is read as before the tree and the clocks are propagated by hand:
# with the tree flag set, at_mean_arrival would time every register before
# the parasitics are in, and the port delays would carry a reference pin.
proc read_corner {check corner} {
  foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF)] {
    if {![file exists $file]} {
      error "$check failed at $corner: $file is missing"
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

  set ::clock_tree_built 0
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(CLOCK_SPEF)
}
