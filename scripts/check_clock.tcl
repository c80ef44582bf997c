set corner $::env(CLOCK_CORNER)
set limit 350.0
set limited_clock clk_core
set clocks {clk_core clk_reg}

source [file join [file dirname [info script]] read_corner.tcl]
read_corner "clock check" $corner

# A clock net without parasitics would be timed as a bare pin, too early.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set sources [lmap clock $clocks {get_full_name [get_property [get_clocks $clock] sources]}]
set bare {}
foreach word [lrange [split [string trim $annotation] \n] 1 end] {
  set word [string trim $word]
  if {$word in $sources} {
    lappend bare $word
    continue
  }
  set pin [get_pins -quiet $word]
  if {[llength $pin] == 1 && [llength [get_property $pin clocks]] > 0} {
    lappend bare $word
  }
}
if {[llength $bare] > 0} {
  error "clock check failed at $corner: [llength $bare] clock drivers have no parasitics, such as [lindex $bare 0]"
}

# arrivals
# Figures are late arrivals with the SDC's derates, and skew is the spread of
# these. Every register is clocked on the rising edge and the tree keeps the
# polarity, so the rising arrival at the clock pin is the insertion delay.
set block [ord::get_db_block]
set failed 0
foreach clock $clocks {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros [list [get_full_name $pin] $early $late]
    } else {
      lappend registers [list [get_full_name $pin] $early $late]
    }
  }
  set sinks [concat $registers $macros]
  if {[llength $sinks] == 0} {
    puts "clock check failed at $corner: $clock reaches no register"
    incr failed
    continue
  }

  set lates [lmap sink $sinks {lindex $sink 2}]
  set latest [tcl::mathfunc::max {*}$lates]
  set earliest [tcl::mathfunc::min {*}$lates]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set early [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  puts [format "clock_insertion_ps %s %s max %.1f min %.1f mean %.1f early %.1f (%d register and %d macro clock pins)" \
    $corner $clock $latest $earliest $mean $early [llength $registers] [llength $macros]]
  if {[llength $macros] > 0} {
    set macro_lates [lmap sink $macros {lindex $sink 2}]
    puts [format "clock_insertion_ps %s %s macros max %.1f min %.1f" $corner $clock \
      [tcl::mathfunc::max {*}$macro_lates] [tcl::mathfunc::min {*}$macro_lates]]
  }
  puts [format "clock_skew_ps %s %s %.1f" $corner $clock [expr {$latest - $earliest}]]
  foreach sink [lrange [lsort -real -decreasing -index 2 $sinks] 0 2] {
    puts [format "  latest %-70s %.1f" [lindex $sink 0] [lindex $sink 2]]
  }

  if {$clock eq $limited_clock && $latest > $limit} {
    puts [format "clock check failed at %s: %s insertion %.1f ps over the limit of %.0f ps" $corner $clock $latest $limit]
    incr failed
  }
}

if {$failed} {
  error "clock check failed at $corner"
}
puts [format "clock check passed at %s: %s insertion within %.0f ps" $corner $limited_clock $limit]
