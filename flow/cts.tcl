# from the tree on, setup is repaired at the slow corner and hold at the fast
set ::env(CORNERS) "slow fast"
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_design 6_detail.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {iterm} {
  set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# the clock port that a net is reached from through buffers alone, or ""
# where a clock gate or other logic lies on the way
proc ungated_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
}

# port buffers
# Every port that switches needs a buffer between it and the logic.
# Stitching leaves each scan output on the last flop of its chain, and some
# inputs reach gates directly. Ports on tie cells never switch, and the
# clock ports get the root of their tree. The buffers are kept out of later
# repairs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || $name in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_repeater $driver] || [string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set gates 0
    foreach iterm [$net getITerms] {
      if {![is_repeater $iterm]} {
        incr gates
      }
    }
    if {$gates == 0} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  puts "port buffer on $name"
}
detailed_placement

# The platform prices clock wires at about 51 ohm/um, but the trunks run on
# the middle layers, so the tree is planned with M5's values.
set_wire_rc -clock -layer $clock_wire_layer

# macros off the tree
# With the macros among its sinks, the tree builder made every register 50 ps
# later to reach them. They are taken off and hung on the register tree
# below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# The bound on skew keeps the port registers near the mean arrival, which
# the port budgets count from, also once repair moves clock pins.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# macros onto the tree
# Every macro runs on clk_core. Hung on a leaf net, a macro slowed that
# leaf's registers by up to 50 ps, so each macro gets a leaf buffer of its
# own instead. Its input joins the nearest net of the last ungated level, the
# one that feeds the ungated leaf buffers and the clock gates, so that the
# macro is clocked with the registers around it and never stops.
set feeds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {[info exists seen([$leaf getName])]} {
    continue
  }
  set seen([$leaf getName]) 1
  set driver [net_driver $leaf]
  if {$driver eq ""} {
    continue
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if {[string match ICG* $master]} {
    set feed [[$driver_inst findITerm CLK] getNet]
  } else {
    set feed [[$driver_inst getFirstInput] getNet]
  }
  if {[llength [$feed getBTerms]] == 0 && [ungated_root $feed] eq "clk_core"} {
    dict set feeds [$feed getName] $feed
  }
}

# The tree balances some branches with a single small buffer, which slowed
# down by 20 ps under a macro's wire and buffer, and so did a net that fed
# three macros. Only nets driven at least as strongly as the macro buffer
# itself feed one, and each feeds one macro at most.
set buffer_area [[[ord::get_db] findMaster $clock_macro_buffer] getArea]
dict for {name feed} $feeds {
  set driver [net_driver $feed]
  if {$driver eq "" || [[[$driver getInst] getMaster] getArea] < $buffer_area} {
    dict unset feeds $name
  }
}
puts "macro clock buffer $clock_macro_buffer, [dict size $feeds] nets to feed it from"

set dbu [$block getDbUnitsPerMicron]
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  dict for {name feed} $feeds {
    foreach pin [$feed getITerms] {
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $feed
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  dict unset feeds [$best getName]
  set macro_name [[$iterm getInst] getName]
  set pin_name "$macro_name/[[$iterm getMTerm] getName]"
  set buffer [insert_buffer -buffer_cell $clock_macro_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  set_dont_touch $buffer
  puts [format "%s fed from %s, %.1f um away" $macro_name [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
report_stage 7_cts_tree

repair_corners $setup_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 7_cts
report_cts -out_file $::env(RESULTS)/reports/7_cts_tree.txt

source [file join [file dirname [info script]] checks.tcl]
check_stage legal

write_stage 7_cts
