set corner $::env(CLOCK_CORNER)
set limit 350.0
set offset_limit 30.0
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
set core_lates {}
foreach clock $clocks {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set name [get_full_name [get_property $pin instance]]
    if {$clock eq $limited_clock} {
      dict set core_lates $name $late
    }
    set inst [$block findInst $name]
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
  if {$clock eq $limited_clock} {
    set core_mean $mean
  }
}

# port registers
# The registers that an input port reaches, or that reach an output port,
# through buffers and inverters only (port, hold and repair buffers on the
# way). The offset is the register's late arrival, as above, less the mean
# late arrival printed for clk_core, which counts the macros' clock pins too.
proc is_repeater {inst} {
  set cell [get_lib_cells -quiet -of_objects $inst]
  expr {[llength $cell] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc port_registers {port registers} {
  set direction [get_property $port direction]
  set found {}
  set nets [get_nets -quiet -of_objects $port]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $direction} {
        continue
      }
      set inst [get_property $pin instance]
      if {[dict exists $registers [get_full_name $inst]]} {
        if {$direction eq "output" || [get_property $pin lib_pin_name] eq "D"} {
          lappend found [get_full_name $inst]
        }
      } elseif {[is_repeater $inst]} {
        set far [expr {$direction eq "input" ? "output" : "input"}]
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == $far"]]
      }
    }
  }
  return $found
}

set registers {}
foreach inst [all_registers -edge_triggered] {
  dict set registers [get_full_name $inst] 1
}
set ports [get_ports {west_* east_* hit_* trig_*}]
set port_of {}
set without 0
foreach port $ports {
  set found [port_registers $port $registers]
  if {[llength $found] == 0} {
    incr without
  }
  foreach register $found {
    dict set port_of $register [get_full_name $port]
  }
}

set offsets {}
set faults {}
dict for {register port} $port_of {
  if {![dict exists $core_lates $register]} {
    lappend faults "port register $register ($port) is not clocked by $limited_clock"
    continue
  }
  set late [dict get $core_lates $register]
  if {![string is double -strict $late]} {
    lappend faults "port register $register ($port) has no arrival ($late)"
    continue
  }
  lappend offsets [list $register $port [expr {$late - $core_mean}]]
}

if {[llength $offsets] == 0} {
  puts "clock check failed at $corner: no $limited_clock port register found at [llength $ports] ports"
  incr failed
} else {
  set ranked [lsort -real -decreasing -index 3 [lmap item $offsets {list {*}$item [expr {abs([lindex $item 2])}]}]]
  lassign [lindex $ranked 0] register port offset gap
  puts [format "port_register_offset_ps %s max %.1f (%s, %s) %d registers, %d of %d ports without one" \
    $corner $gap $register [expr {$offset < 0 ? "early" : "late"}] [llength $offsets] $without [llength $ports]]
  foreach item $ranked {
    lassign $item register port offset gap
    if {$gap <= $offset_limit} {
      break
    }
    lappend faults [format "port register %s (%s) at %+.1f ps from the mean arrival, over %.0f ps" \
      $register $port $offset $offset_limit]
  }
}
foreach fault [lrange $faults 0 9] {
  puts "clock check failed at $corner: $fault"
}
if {[llength $faults] > 10} {
  puts "clock check failed at $corner: [expr {[llength $faults] - 10}] more port register faults"
}
incr failed [llength $faults]

if {$failed} {
  error "clock check failed at $corner"
}
puts [format "clock check passed at %s: %s insertion within %.0f ps and port registers within %.0f ps of the mean arrival" \
  $corner $limited_clock $limit $offset_limit]
