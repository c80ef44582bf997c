set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_SDC)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF)/$design.v
link_design $design
read_spef $::env(HANDOFF_SPEF)

# The plain constraints are read with every object query counted, because
# the timer only warns when a query finds nothing.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::query_count 0
set ::empty_queries {}
foreach command $queries {
  rename ::$command ::counted_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::counted_COMMAND {*}$args]]
    if {[info level] == 1} {
      incr ::query_count
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::empty_queries "COMMAND $args"
      }
    }
    return $result
  }]
}
set status [catch {read_sdc $constraints} message]
foreach command $queries {
  rename ::$command {}
  rename ::counted_$command ::$command
}
if {$status} {
  error "check constraints $mode $corner: failed, [file tail $constraints] stopped: $message"
}

# The exceptions are taken from the file again, each command with its words
# substituted but run by a recorder in place of the timer's command.
set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis}
set ::recorded {}
proc record_exception {name args} {
  lappend ::recorded [list $name $args]
}
set file [open $constraints]
set command ""
foreach line [split [read $file] "\n"] {
  if {$command eq "" && [string match "#*" [string trim $line]]} {
    continue
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set name [lindex [split [string trim $command]] 0]
  if {$name in $exceptions} {
    eval "record_exception $name [string range [string trim $command] [string length $name] end]"
  }
  set command ""
}
close $file

set faults {}
foreach query $::empty_queries {
  lappend faults "matches nothing: $query"
}

# exceptions
# Each path exception must cover a timed path between its own points, and
# each case analysis must name a port.
set cased {}
foreach entry $::recorded {
  lassign $entry command arguments
  if {$command eq "set_case_analysis"} {
    foreach port [lindex $arguments end] {
      dict set cased [get_full_name $port] [lindex $arguments 0]
    }
    continue
  }
  set points {}
  foreach index [lsearch -all -regexp $arguments {^-(from|to|through)$}] {
    lappend points [lindex $arguments $index] [lindex $arguments $index+1]
  }
  if {[llength $points] == 0 || [llength [find_timing_paths {*}$points -path_delay max]] == 0} {
    lappend faults "no timed path under: $command [join [lmap word $arguments {expr {[llength $word] > 3 ? "..." : $word}}]]"
  }
}

# gated registers
# In shift mode the timer passes no clock edge through a clock gate whose
# test enable is held at 1, so nothing is launched or captured by the
# registers behind those gates here, and only sign-off times them. An
# endpoint or scan port that is untimed for that reason alone is set apart:
# its own register, or the register that drives it through buffers, must
# trace back through clock buffers to a gate whose test enable comes from a
# port held at 1. The data pin of a scan flop whose scan enable is held at 1
# captures nothing in that mode, and is set apart as well.
proc single_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [list pin $drivers]
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] == 0 && [llength $ports] == 1} {
    return [list port $ports]
  }
  return {}
}

proc input_pin {cell name} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_name $pin] eq $name} {
      return $pin
    }
  }
  return {}
}

proc buffer_input {cell} {
  if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
    return {}
  }
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# the cell that drives an input pin through buffers, or the port
proc source_of {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [single_driver $pin]
    if {[llength $driver] == 0} {
      return {}
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $driver
    }
    set cell [get_cells -of_objects $object]
    set pin [buffer_input $cell]
    if {[llength $pin] != 1} {
      return [list cell $cell]
    }
  }
  return {}
}

proc behind_held_gate {cell cased} {
  set name [get_full_name $cell]
  if {![info exists ::gate_memo($name)]} {
    set ::gate_memo($name) 0
    set clock_pin [input_pin $cell CLK]
    if {[llength $clock_pin] == 1} {
      lassign [source_of $clock_pin] kind gate
      if {$kind eq "cell" && [string match ICG* [get_property $gate ref_name]]} {
        lassign [source_of [input_pin $gate SE]] kind port
        set port_name [expr {$kind eq "port" ? [get_full_name $port] : ""}]
        set ::gate_memo($name) [expr {[dict exists $cased $port_name] && [dict get $cased $port_name] eq "1"}]
      }
    }
  }
  return $::gate_memo($name)
}

# the net of a port, which an assign in the netlist can name apart from it
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  return [get_nets -quiet [[$bterm getNet] getName]]
}

# the scan enable of a cell is held at 1 by case analysis
proc held_scan_enable {cell cased} {
  set enable [input_pin $cell SE]
  if {[llength $enable] != 1} {
    return 0
  }
  lassign [source_of $enable] kind port
  set port_name [expr {$kind eq "port" ? [get_full_name $port] : ""}]
  return [expr {[dict exists $cased $port_name] && [dict get $cased $port_name] eq "1"}]
}

# an untimed endpoint pin or scan port whose register, or whose driving
# register, sits behind a held gate
proc gated_end {kind object cased} {
  if {$kind eq "port" && [get_property $object direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [port_net $object] -filter "direction == input"]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      while {[llength [buffer_input $cell]] == 1} {
        set next [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
        if {[llength $next] != 1} {
          return 0
        }
        set cell [get_cells -of_objects $next]
      }
      if {![behind_held_gate $cell $cased]} {
        return 0
      }
    }
    return [expr {[llength $loads] > 0}]
  }
  if {$kind eq "port"} {
    set drivers [get_pins -quiet -of_objects [port_net $object] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $drivers]
    set source [list cell $cell]
    if {[llength [buffer_input $cell]] == 1} {
      set source [source_of [buffer_input $cell]]
    }
  } else {
    set cell [get_cells -of_objects $object]
    if {[behind_held_gate $cell $cased]} {
      return 1
    }
    set source [source_of $object]
  }
  lassign $source kind cell
  return [expr {$kind eq "cell" && [llength $cell] == 1 && [behind_held_gate $cell $cased]}]
}

# every endpoint constrained but those behind held gates, every register
# clocked, every port with a delay
set setup_report $::env(HANDOFF_WORK)/check_setup_${mode}_$corner.txt
set setup_clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops \
  -generated_clocks]
if {!$setup_clean} {
  lappend faults "check_setup reports the warnings above"
}

# Spare flops have their clock pins tied low, and check_setup lists those
# pins as unclocked. A clock pin on a tie cell is set apart, and any other
# unclocked pin fails.
proc tied_pin {name} {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}
set tied_clock_pins 0
with_output_to_variable unclocked {check_setup -verbose -no_clock}
foreach line [split [string trim $unclocked] "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ unclocked register/latch pins?\.$} $line]} {
    continue
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [tied_pin $name]} {
    incr tied_clock_pins
  } elseif {[string trim $line] ne ""} {
    lappend faults "unclocked: [string trim $line]"
  }
}
check_setup -verbose -unconstrained_endpoints > $setup_report
set file [open $setup_report]
set unconstrained {}
set announced 0
foreach line [split [read $file] "\n"] {
  if {[string match "  *" $line]} {
    lappend unconstrained [string trim $line]
  } elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> announced] && [string trim $line] ne ""} {
    lappend faults "check_setup line not read: $line"
  }
}
close $file
if {$announced != [llength $unconstrained]} {
  lappend faults "check_setup announces $announced unconstrained endpoints and lists [llength $unconstrained]"
}
set registers {}
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] $cell
}
set gated_ends 0
set unused_data_pins 0
foreach endpoint $unconstrained {
  set slash [string last / $endpoint]
  set object {}
  set kind [expr {$slash < 0 ? "port" : "pin"}]
  if {$slash < 0} {
    set object [get_ports -quiet $endpoint]
  } elseif {[dict exists $registers [string range $endpoint 0 $slash-1]]} {
    set object [input_pin [dict get $registers [string range $endpoint 0 $slash-1]] [string range $endpoint $slash+1 end]]
  }
  if {[llength $object] == 1 && [gated_end $kind $object $cased]} {
    incr gated_ends
  } elseif {[llength $object] == 1 && $kind eq "pin" && [get_name $object] eq "D"
            && [held_scan_enable [get_cells -of_objects $object] $cased]} {
    incr unused_data_pins
  } else {
    lappend faults "unconstrained endpoint $endpoint"
  }
}

# ports
# Clock sources and ports held by case analysis have no delay. Link data
# inputs whose net has no load and link data outputs driven by a tie cell
# have no timed path, so they are set apart by query, and any other port
# like them is a fault. Every other port must be timed on setup, and its
# setup and hold slacks must equal those under the mode's own constraints
# within 1 ps.
source flow/handoff_ports.tcl
set reference {}
set file [open $::env(HANDOFF_WORK)/ports_${mode}_$corner.txt]
foreach line [split [string trim [read $file]] "\n"] {
  dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $file

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set unread {}
set constant {}
set behind_gates {}
set compared 0
set worst_gap 0.0
foreach port [get_ports *] {
  lassign [port_timing $port] name direction setup hold
  if {$name in $clock_ports || [dict exists $cased $name]} {
    continue
  }
  set net [port_net $port]
  if {$direction eq "input" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    if {[regexp {^(west|east)_in_data\[\d+\]$} $name]} {
      lappend unread $name
    } else {
      lappend faults "input $name drives nothing"
    }
    continue
  }
  if {$direction eq "output"} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match "TIE*" [get_property [get_cells -of_objects $drivers] ref_name]]} {
      if {[regexp {^(west|east)_out_data\[\d+\]$} $name]} {
        lappend constant $name
      } else {
        lappend faults "output $name is tied"
      }
      continue
    }
  }
  if {$setup eq "INF"} {
    if {[gated_end port $port $cased]} {
      lappend behind_gates $name
    } else {
      lappend faults "port $name is not timed"
    }
    continue
  }
  if {![dict exists $reference $name]} {
    lappend faults "port $name has no slack under constraints/$mode.sdc"
    continue
  }
  lassign [dict get $reference $name] - expected_setup expected_hold
  foreach side {setup hold} {
    set got [set $side]
    set expected [set expected_$side]
    if {$got eq "INF" || $expected eq "INF"} {
      if {$got ne $expected} {
        lappend faults "port $name has $side slack $got, $expected under constraints/$mode.sdc"
      }
      continue
    }
    set gap [expr {abs($got - $expected)}]
    set worst_gap [expr {max($worst_gap, $gap)}]
    if {$gap > 1.0} {
      lappend faults "port $name has $side slack $got, $expected under constraints/$mode.sdc"
    }
  }
  incr compared
}

foreach fault [lrange $faults 0 29] {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  error "check constraints $mode $corner: failed, [llength $faults] faults in [file tail $constraints]"
}
set apart [format "%d unread link inputs and %d tied link outputs set apart" [llength $unread] [llength $constant]]
if {$tied_clock_pins > 0} {
  append apart [format ", %d clock pins tied low set apart" $tied_clock_pins]
}
if {$gated_ends > 0 || [llength $behind_gates] > 0 || $unused_data_pins > 0} {
  append apart [format ", %d endpoints and %d scan ports behind held clock gates and %d data pins of scan flops with scan enable held set apart" \
    $gated_ends [llength $behind_gates] $unused_data_pins]
}
puts [format "check constraints %s %s: passed, %d object queries match, %d path exceptions cover timed paths, %d ports timed as under constraints/%s.sdc (largest slack gap %.3f ps), %s" \
  $mode $corner $::query_count [expr {[llength $::recorded] - [llength [lsearch -all -index 0 $::recorded set_case_analysis]]}] \
  $compared $mode $worst_gap $apart]

# timing report, at the corners that have one
if {[info exists ::env(HANDOFF_REPORT)]} {
  source flow/handoff_report.tcl
}
