source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_design 4_place.odb

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that the clock comes from.
proc clock_root {net} {
  global root_of_net
  set name [$net getName]
  if {[info exists root_of_net($name)]} {
    return $root_of_net($name)
  }
  set root ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set root [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      set gate_clock [$inst findITerm CLK]
      if {[[$driver getMTerm] getName] eq "GCLK" && $gate_clock ne "NULL"} {
        set root [clock_root [$gate_clock getNet]]
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        set root [clock_root [[$inst getFirstInput] getNet]]
      }
    }
  }
  set root_of_net($name) $root
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
# A synchronizer's two stages travel as one unit, first stage first, so that
# no chain ends on a first stage and the first stage drives only its own
# second stage.
set units(clk_core) {}
set units(clk_reg) {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set name [$inst getName]
  if {[string match *second_stage* $name]} {
    set first [$block findInst [string map {second_stage first_stage} $name]]
    if {$first ne "NULL"} {
      continue
    }
  }
  set unit [list $inst]
  if {[string match *first_stage* $name]} {
    set second [$block findInst [string map {first_stage second_stage} $name]]
    if {$second eq "NULL"} {
      error "synchronizer $name has no second stage"
    }
    lappend unit $second
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists units($root)]} {
    error "scan flop $name is clocked from '$root', which has no chain"
  }
  foreach member $unit {
    if {[clock_root [[$member findITerm CLK] getNet]] ne $root} {
      error "synchronizer stages of $name have different clocks"
    }
  }
  lassign [centre $inst] x y
  lappend units($root) [list $x $y $unit]
}

# Each chain is a U in its own strip: north through the west half, back
# south through the east half, so that both ends lie near the pins on the
# south edge. Bands of two rows are walked in alternate directions.
proc order_strip {strip band} {
  set strip [lsort -integer -index 0 $strip]
  set half [expr {([llength $strip] + 1) / 2}]
  set ordered {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
    set banded {}
    foreach unit $part {
      lappend banded [list [expr {[lindex $unit 1] / $band}] [lindex $unit 0] [lindex $unit 2]]
    }
    set banded [lsort -integer -index 0 [lsort -integer -index 1 $banded]]
    if {$direction eq "down"} {
      set banded [lreverse $banded]
    }
    set previous_band ""
    set run {}
    set flip 0
    foreach item $banded {
      if {[lindex $item 0] ne $previous_band && $previous_band ne ""} {
        if {$flip} {
          set run [lreverse $run]
        }
        lappend ordered {*}$run
        set run {}
        set flip [expr {!$flip}]
      }
      set previous_band [lindex $item 0]
      lappend run [lindex $item 2]
    }
    if {$flip} {
      set run [lreverse $run]
    }
    lappend ordered {*}$run
  }
  return $ordered
}

proc split_balanced {units count} {
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set strips {}
  set strip {}
  set taken 0
  set chain 0
  foreach unit $units {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    if {$chain < $count - 1 && $taken >= round(double($total) * ($chain + 1) / $count)} {
      lappend strips $strip
      set strip {}
      incr chain
    }
  }
  lappend strips $strip
  return $strips
}

set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
foreach strip [split_balanced $units(clk_core) $scan_chains_core] {
  lappend chains [list clk_core [order_strip $strip $band]]
}
foreach strip [split_balanced $units(clk_reg) $scan_chains_reg] {
  lappend chains [list clk_reg [order_strip $strip $band]]
}

# stitching
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The RTL ties every scan output low, possibly through a port buffer: the
# input nearest the tie cell is moved onto the chain's last output.
proc replace_tie {port chain_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set load ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_TIELOW" || [$master getType] eq "CORE_TIEHIGH"} {
      break
    }
    if {![[sta::find_liberty_cell [$master getName]] is_buffer]} {
      error "$port is driven by [$inst getName], which is neither a tie nor a buffer"
    }
    set load [$inst getFirstInput]
    set net [$load getNet]
  }
  if {$load eq ""} {
    $bterm disconnect
    $bterm connect $chain_net
  } else {
    $load disconnect
    $load connect $chain_net
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

file mkdir $::env(RESULTS)/reports
set report [open $::env(RESULTS)/reports/scan_chains.rpt w]
set stitched 0
set index 0
foreach chain $chains {
  lassign $chain clock units_in_order
  set port_in "scan_in\[$index\]"
  set net [net_of [$block findBTerm $port_in] $port_in]
  set length 0
  set last ""
  foreach unit $units_in_order {
    foreach flop $unit {
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $net
      set net [net_of [$flop findITerm QN] "[$flop getName].scan_out"]
      set last $flop
      incr length
    }
  }
  if {[string match *first_stage* [$last getName]]} {
    error "chain $index ends on the synchronizer stage [$last getName]"
  }
  replace_tie "scan_out\[$index\]" $net
  puts $report [format "chain %2d %-8s %5d flops  first %s  last %s" $index $clock $length \
    [[lindex $units_in_order 0 0] getName] [$last getName]]
  incr stitched $length
  incr index
}
close $report
if {$stitched != $flop_count} {
  error "$stitched of $flop_count scan flops stitched"
}
puts "scan chains: $index, $stitched flops"

# The SI tie and any buffers that repair put behind it now drive nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [sta::find_liberty_cell [$master getName]]
    set tie [expr {[$master getType] eq "CORE_TIELOW" || [$master getType] eq "CORE_TIEHIGH"}]
    if {!$tie && ($cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter]))} {
      continue
    }
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

write_stage 5_scan
