set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF)/$design.v
link_design $design
read_liberty $::env(HANDOFF)/${design}_$corner.lib
set faults {}

# Liberty ports against the netlist's ports
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set pins {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
  if {![$pin is_bus]} {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend faults "port $name is missing from ${design}_$corner.lib"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend faults "pin $name is [dict get $pins $name] in ${design}_$corner.lib, the port is $direction"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend faults "pin $name of ${design}_$corner.lib is no port of the netlist"
  }
}
set result "[dict size $pins] ports in ${design}_$corner.lib"

# parasitics
# A net that has a driver and no load has no wire, so the extraction leaves
# it out. Every other driver must be fully annotated.
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $report "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports $name]
    }
    set net [get_nets -of_objects $driver]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend faults "net [get_full_name $net] from $name is not fully annotated"
    } else {
      incr bare
    }
  }
  append result ", every net with a load annotated by [file tail $::env(HANDOFF_SPEF)] ($bare nets without load have no wire)"
}

foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  error "check views $corner: failed, [llength $faults] faults"
}
puts "check views $corner: passed, $result"
