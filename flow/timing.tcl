# tool hook
# The make include may name a file of options that only the place-and-route
# tool takes. The steps below splice them into their commands.
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# timing repair
# SLVT is freed for setup repair alone, and hold buffers are LVT. Setup is
# repaired at the slow corner and hold at the fast one, each keeping the
# other.
proc repair_corners {setup_margin hold_margin} {
  global cells_barred hold_repair_options memory_hold_margin memory_setup_margin memory_read
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $cells_barred
  repair_design

  # A level that keeps the memory margin on the memory paths alone adds the
  # rest of it as setup uncertainty at the memory clock pins, for the paths
  # into the memories, and as a larger late derate on the memories' read, for
  # the paths out of them. Both are taken off again after the repair.
  set memory_extra [expr {max(0, $memory_setup_margin - $setup_margin)}]
  if {$memory_extra > 0} {
    set memory_clocks [memory_clock_pins]
    set_clock_uncertainty -setup [expr {30 + $memory_extra}] $memory_clocks
    set_timing_derate -late -cell_delay [expr {1.10 + double($memory_extra) / $memory_read}] [get_lib_cells */fakeram*]
  }
  repair_timing -setup -setup_margin $setup_margin
  if {$memory_extra > 0} {
    unset_clock_uncertainty -setup $memory_clocks
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
  }
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

  # The memory inputs get their larger hold margin as extra hold uncertainty
  # at the memory clock pins, on top of the constraints' 10 ps, and it is
  # taken off again after the repair.
  set memory_clocks [memory_clock_pins]
  set_clock_uncertainty -hold [expr {10 + $memory_hold_margin - $hold_margin}] $memory_clocks
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  unset_clock_uncertainty -hold $memory_clocks
}

proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins [get_pins [$iterm getName]]
      }
    }
  }
  return $pins
}

# extracted parasitics
# The kit has one set of extraction rules, so both corners read the same
# SPEF.
proc read_parasitics {name} {
  set spef $::env(RESULTS)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $spef
  foreach corner [corner_names] {
    read_spef -corner $corner $spef
  }
}

proc corner_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# Early and late clock arrival at every register clock pin of a clock at one
# corner, by pin name. Clock gates are no registers and are left out.
proc clock_arrivals {clock corner} {
  set arrivals {}
  set head "($clock ^) r "
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f min max] == 2} {
      dict set arrivals [get_full_name $pin] [list $min $max]
    }
  }
  return $arrivals
}

proc is_macro_pin {name} {
  set inst [[ord::get_db_block] findInst [join [lrange [split $name /] 0 end-1] /]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# registers that a port path starts or ends at
proc port_registers {clock} {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    if {[get_property $path endpoint_clock] eq [get_clocks $clock]} {
      foreach pin [get_pins -of_objects [$end instance] -filter "is_clock == 1"] {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $path startpoint_clock] eq [get_clocks $clock]} {
      foreach pin [get_pins -of_objects [$start instance] -filter "is_clock == 1"] {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $pins]
}

# Insertion (earliest early and latest late arrival, at registers and at
# macros), and the largest distance of a port register from the registers'
# mean. For the mean each arrival is taken midway between early and late, as
# the port budgets count it.
proc clock_summary {clock corner} {
  set arrivals [clock_arrivals $clock $corner]
  set times {registers {1e9 0.0} macros {1e9 0.0}}
  set sum 0.0
  set count 0
  dict for {pin arrival} $arrivals {
    lassign $arrival min max
    set kind [expr {[is_macro_pin $pin] ? "macros" : "registers"}]
    lassign [dict get $times $kind] early late
    dict set times $kind [list [expr {min($early, $min)}] [expr {max($late, $max)}]]
    if {$kind eq "registers"} {
      set sum [expr {$sum + ($min + $max) / 2}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set port_offset 0.0
  set port_pin ""
  foreach pin [port_registers $clock] {
    if {[dict exists $arrivals $pin]} {
      lassign [dict get $arrivals $pin] min max
      set offset [expr {($min + $max) / 2 - $mean}]
      if {abs($offset) > abs($port_offset)} {
        set port_offset $offset
        set port_pin $pin
      }
    }
  }
  return [concat [dict get $times registers] [dict get $times macros] [list $mean $port_offset $port_pin]]
}

# SLVT share of the instances, macros, taps and fill left out
proc slvt_share {} {
  global physical_cells
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set physical [$master isBlock]
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        set physical 1
      }
    }
    if {$physical} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

# stage summary
# One line a corner, kept in reports/NAME_summary.txt for the run record.
proc report_stage {name} {
  set file [open $::env(RESULTS)/reports/${name}_summary.txt w]
  foreach corner [corner_names] {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set setup_total [sta::total_negative_slack_scene_cmd $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set hold_total [sta::total_negative_slack_scene_cmd $scene min]
    set line [format "%-5s setup wns %8.1f tns %10.1f  hold wns %7.1f tns %9.1f" \
      $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_total] \
      [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_total]]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      foreach clock {clk_core clk_reg} {
        lassign [clock_summary $clock $corner] early late macro_early macro_late mean port_offset port_pin
        append line [format "\n  %s insertion %.1f-%.1f mean %.1f, port registers %+.1f (%s)" \
          $clock $early $late $mean $port_offset $port_pin]
        if {$macro_late > 0} {
          append line [format ", macros %.1f-%.1f" $macro_early $macro_late]
        }
      }
    }
    puts $line
    puts $file $line
  }
  lassign [slvt_share] slvt total
  set line [format "slvt %d of %d instances (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
  puts $line
  puts $file $line
  close $file
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
