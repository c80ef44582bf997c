set design $::env(DESIGN)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(HANDOFF)/$design.v
link_design $design
read_lef $::env(HANDOFF)/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check abstract: failed, $design.lef holds no macro $design"
}
set faults {}

# signal pins against the netlist's ports
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set pins [$mterm getName] [$mterm getIoType]
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend faults "port $name has no pin"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend faults "pin $name is [dict get $pins $name], the port is $direction"
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend faults "pin $name is no port of the netlist"
  }
}

# supply pins
# every shape of VDD and VSS must be an M7 strap over the full height
set height [$master getHeight]
set straps {}
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} {
    lappend faults "no supply pin $supply"
    continue
  }
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M7"} {
        lappend faults "$supply has a shape on $layer"
      } elseif {[$box yMin] == 0 && [$box yMax] == $height} {
        incr count
      }
    }
  }
  if {$count == 0} {
    lappend faults "$supply has no M7 strap over the full height"
  }
  lappend straps "$count $supply"
}

# obstructions
# every routing layer up to M7 is closed, and nothing lies above M7
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set closed {}
foreach box [$master getObstructions] {
  dict set closed [[$box getTechLayer] getName] 1
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {[$layer getRoutingLevel] <= $top_level && ![dict exists $closed $name]} {
    lappend faults "no obstruction on $name"
  }
  if {[$layer getRoutingLevel] > $top_level && [dict exists $closed $name]} {
    lappend faults "obstruction on $name, above M7"
  }
}

foreach fault $faults {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  error "check abstract: failed, [llength $faults] faults"
}
set dbu [$tech getDbUnitsPerMicron]
puts [format "check abstract: passed, %d signal pins match the netlist's ports, %s straps on M7, obstructions on M1 to M7, size %.3f by %.3f um" \
  [dict size $pins] [join $straps " and "] [expr {[$master getWidth] / double($dbu)}] [expr {$height / double($dbu)}]]
