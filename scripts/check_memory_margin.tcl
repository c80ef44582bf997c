# The memories have a typical view alone, so every path that starts or ends
# at one keeps a setup margin at SS, and every memory input a hold margin at
# FF, on the final design with the sign-off run's parasitics in the mode of
# the SDC given. The margins come from the make include of the level.
set corner $::env(CLOCK_CORNER)
set margins [dict create SS $::env(MEMORY_SETUP_MARGIN) FF $::env(MEMORY_HOLD_MARGIN)]
set margin [dict get $margins $corner]

source [file join [file dirname [info script]] read_corner.tcl]
read_corner "memory margin check" $corner
set mode [file rootname [file tail $::env(SDC_FILE)]]

set outputs {}
set inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs $pin
    } elseif {[$mterm getIoType] eq "INPUT"} {
      lappend inputs $pin
    }
  }
}
if {[llength $outputs] == 0 || [llength $inputs] == 0} {
  error "memory margin check failed at $corner: found [llength $outputs] memory outputs and [llength $inputs] inputs"
}

proc worst {delay selection} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack {*}$selection] 0]
  if {$path eq ""} {
    return ""
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
}

# setup at SS on the paths out of and into the memories, hold at FF into them
if {$corner eq "SS"} {
  set groups [list "from memories" max [list -through $outputs] "into memories" max [list -to $inputs]]
} else {
  set groups [list "into memories" min [list -to $inputs]]
}
set failed 0
foreach {name delay selection} $groups {
  set found [worst $delay $selection]
  if {$found eq ""} {
    error "memory margin check failed at $corner: no path $name"
  }
  lassign $found slack start end
  set check [dict get {max setup min hold} $delay]
  puts [format "memory_margin %s %s %s %s slack %.1f ps, margin %.0f ps (%s -> %s)" \
    $mode $corner $check [string map {" " _} $name] $slack $margin $start $end]
  if {$slack < $margin} {
    incr failed
  }
}
if {$failed} {
  puts "memory margin check: failed at $corner in $mode, $failed groups under the margin"
  exit 1
}
puts "memory margin check: passed at $corner in $mode"
