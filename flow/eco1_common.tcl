set ::env(CORNERS) "slow fast"
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]
source $::env(ECO_HOOK)
set ::clock_tree_built 1

# place and connectivity
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc is_repeater {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# pins of every signal net, to find the nets that an edit touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {$iterm getName}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The wires of a net whose pins changed no longer fit it, and the net is
# routed anew. Returns the names of those nets.
proc clear_touched {before} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
  return $touched
}

# start cells, as the netlist stage lists them
proc start_cells {} {
  set cells [dict create]
  set file [open $::env(RESULTS)/reports/eco1_start_cells.txt]
  while {[gets $file line] >= 0} {
    dict set cells [lindex [split $line " "] 0] 1
  }
  close $file
  return $cells
}

proc append_nets {file names} {
  set handle [open $file a]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

# corners that miss the setup or hold margin, and slew and load misses
# The ECO keeps the setup margin that the base flow repaired to, so that the
# bin memory's read data, timed on a typical view, loses none of it.
proc violations {} {
  global eco_setup_margin eco_hold_margin
  set count 0
  foreach corner [corner_names] {
    set scene [sta::find_scene $corner]
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $eco_setup_margin
        || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $eco_hold_margin} {
      incr count
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

# The nets that the ECO touched have no wires. Global routing gives them
# guides, and detailed routing routes them and keeps every sound wire.
proc route_touched {name} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  append_nets $::env(RESULTS)/reports/eco1_routed_nets.txt $unrouted
  puts "eco route: [llength $unrouted] nets to route"
  global_route -congestion_report_file $::env(RESULTS)/reports/${name}_congestion.rpt
  detailed_route -output_drc $::env(RESULTS)/reports/${name}_drc.rpt -verbose 1
}

# Cells on the worst setup path under the margin at the slow corner take
# the fastest flavor of their own kind and size in place, the slowest stage
# first, until the margin is met or the limit of swaps is reached.
# Registers, clock gates and macros keep theirs. Returns the swapped cells.
proc swap_flavors {margin limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  while {[llength $swapped] < $limit} {
    set path [lindex [find_timing_paths -path_delay max -scene slow -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} {
      break
    }
    set best ""
    set previous 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set master [[$inst getMaster] getName]
        if {$inst ne "NULL" && [regexp {^(.*)_ASAP7_75t_[LR]$} $master -> kind]
            && ![regexp {^(DFF|SDF|ICG)} $master] && [$db findMaster ${kind}_ASAP7_75t_SL] ne "NULL"} {
          set delay [expr {$arrival - $previous}]
          if {$best eq "" || $delay > [lindex $best 0]} {
            set best [list $delay $inst ${kind}_ASAP7_75t_SL]
          }
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      break
    }
    lassign $best delay inst faster
    replace_cell [get_cells [$inst getName]] $faster
    lappend swapped $inst
  }
  return $swapped
}
