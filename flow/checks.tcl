# A stage calls check_stage just before it writes its database, so that a
# stage with a fault leaves no database for the next one to start from.

# The timer only warns when an object query in the SDC finds nothing, so the
# SDC is read again with every query counted. Queries made inside procs, such
# as those behind at_mean_arrival, are left out.
proc check_constraints {} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_queries 0
  set ::sdc_empty {}
  foreach command $commands {
    rename ::$command ::counted_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [list ::counted_COMMAND {*}$args]]
      if {[info level] == 1} {
        incr ::sdc_queries
        if {[llength $found] == 0 && "-quiet" ni $args} {
          lappend ::sdc_empty "COMMAND $args"
        }
      }
      return $found
    }]
  }
  set status [catch {read_sdc $::env(SDC_FILE)} message]
  foreach command $commands {
    rename ::$command {}
    rename ::counted_$command ::$command
  }

  if {$status} {
    puts "check constraints: failed, $::env(SDC_FILE) stopped: $message"
    return 0
  }
  foreach query $::sdc_empty {
    puts "  matches nothing: $query"
  }
  if {[llength $::sdc_empty] > 0} {
    puts "check constraints: failed, [llength $::sdc_empty] of $::sdc_queries object queries in $::env(SDC_FILE) match nothing"
    return 0
  }
  puts "check constraints: passed, each of $::sdc_queries object queries in $::env(SDC_FILE) matches an object"
  return 1
}

# input ports whose net reaches no load pin in the netlist
proc unread_inputs {} {
  set unread {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set loads 0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {INPUT INOUT}} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      lappend unread [$bterm getName]
    }
  }
  return $unread
}

proc pin_is_tied {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return 1
    }
  }
  return 0
}

# Once the clock tree is built, the input delays count from a register clock
# pin, and check_setup then lists the link-input bits that the design never
# reads as unconstrained endpoints. Ports found to have no load are set apart
# from that list, and any other entry still fails the check.
proc check_endpoints {} {
  set clean [with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}]
  set unread [unread_inputs]
  set listed {}
  set expected 0
  set unparsed {}
  foreach line [split [string trim $report] "\n"] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      incr expected $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed $name
    } elseif {[string trim $line] ne ""} {
      lappend unparsed $line
    }
  }

  set faults {}
  set apart 0
  foreach name $listed {
    if {$name in $unread} {
      incr apart
    } else {
      lappend faults "unconstrained endpoint $name"
    }
  }
  foreach line $unparsed {
    lappend faults "unparsed line of check_setup: $line"
  }
  if {[llength $listed] != $expected || (!$clean && [llength $listed] == 0)} {
    lappend faults "check_setup counted $expected unconstrained endpoints and listed [llength $listed]"
  }

  # Spare flops have their clock pins tied low, and the timer lists those
  # pins as unclocked. A clock pin on a tie cell is set apart, and any other
  # unclocked pin fails.
  set tied 0
  with_output_to_variable report {check_setup -verbose -no_clock}
  foreach line [split [string trim $report] "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ unclocked register/latch pins?\.$} $line]} {
      continue
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [pin_is_tied $name]} {
      incr tied
    } elseif {[string trim $line] ne ""} {
      lappend faults "unclocked: [string trim $line]"
    }
  }

  # the remaining checks on their own, with their warnings printed as they come
  if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops \
          -generated_clocks -clock_gating]} {
    lappend faults "check_setup warnings above"
  }

  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] > 0} {
    puts "check endpoints: failed, [llength $faults] faults"
    return 0
  }
  puts "check endpoints: passed, every endpoint constrained, every register clocked, every port with a delay\
    ([llength $unread] input ports without a load, $apart of them listed by check_setup and set apart,\
    $tied clock pins tied low)"
  return 1
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name is turned by 90 degrees ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  foreach fault $faults {
    puts "  $fault"
  }
  if {[llength $macros] == 0 || [llength $faults] > 0} {
    puts "check macros: failed, [llength $faults] faults on [llength $macros] macros"
    return 0
  }
  puts "check macros: passed, [llength $macros] macros fixed inside the core, unturned and apart"
  return 1
}

# Global placement leaves the cells off the rows and their rails, so before
# legalization only the grid's own shapes are checked for connection.
proc check_supplies {placement} {
  set block [ord::get_db_block]
  set floating {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin [lrange $floating 0 9] {
    puts "  on no supply net: $pin"
  }

  set grid_faults {}
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    lappend supplies [$net getName]
    set options [expr {$placement eq "legal" ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      lappend grid_faults "[$net getName] ($message)"
    }
  }

  set faults {}
  if {[llength $supplies] == 0} {
    lappend faults "no supply net"
  }
  if {[llength $floating] > 0} {
    lappend faults "[llength $floating] of $pins supply pins on no supply net"
  }
  foreach fault $grid_faults {
    lappend faults "grid of $fault not connected"
  }
  if {[llength $faults] > 0} {
    puts "check supplies: failed, [join $faults {, }]"
    return 0
  }
  set scope [expr {$placement eq "legal" ? "grid reaches every pin" : "grid shapes connected"}]
  puts "check supplies: passed, $pins supply pins on [join $supplies { and }], $scope"
  return 1
}

# placement is "global" after global placement and "legal" once the cells are
# legalized
proc check_stage {placement} {
  set failed {}
  foreach check {constraints endpoints macros} {
    if {![check_$check]} {
      lappend failed $check
    }
  }
  if {![check_supplies $placement]} {
    lappend failed supplies
  }
  if {$placement eq "legal" && [catch {check_placement} message]} {
    puts "check placement: failed ($message)"
    lappend failed placement
  }
  if {[llength $failed] > 0} {
    error "stage checks failed: [join $failed {, }]"
  }
  puts "stage checks passed"
}
