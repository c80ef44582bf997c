source [file join [file dirname [info script]] eco1_common.tcl]

read_db $::env(BASE_RESULTS)/final.odb
source $::env(KIT)/setRC.tcl
read_sdc $::env(SDC_FILE)
foreach corner [corner_names] {
  read_spef -corner $corner $::env(BASE_RESULTS)/final.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
file mkdir $reports

# start cells
# Fill goes now and is redone around the new cells at the finish.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set file [open $reports/eco1_start_cells.txt w]
dict for {name value} $start_cells {
  puts $file "$name [lindex $value 0]"
}
close $file

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# new flops
# They are made first, with the names of the patched netlist and the clocks
# of their register groups, so that the send gating below can read the
# limit and the netlist stage pairs them by name. Each stands at the centre
# of its own unit's flops until it is placed.
source $::env(RESULTS)/eco1_new_flops.tcl
set flop_of [dict create]
foreach item $eco_new_flops {
  lassign $item name master kind source
  set flop [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$kind eq "port"} {
    set clock [[$block findBTerm $source] getNet]
  } else {
    set clock [[[$block findInst [db_name $source]] findITerm GCLK] getNet]
  }
  [$flop findITerm CLK] connect $clock
  set unit [lindex [split $name .] 0]
  set neighbors {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend neighbors $inst
    }
  }
  $flop setLocation {*}[centre_of $neighbors]
  $flop setPlacementStatus PLACED
  set output [odb::dbNet_create $block "[db_name $name].eco_output"]
  [$flop findITerm QN] connect $output
  dict set flop_of $name $flop
  puts "eco flop: [$flop getName] clocked from [$clock getName]"
}

# cut nets
# A function of the cut list may be carried by several nets. One that a
# buffer or inverter drives from another of them follows its source. Of the
# rest, the one that no other of them feeds is the cut, and each other one
# hands its loads over to the cut's replacement too.
set cut_file [open $::env(RESULTS)/eco1_cuts.txt]
set found [dict create]
while {[gets $cut_file line] >= 0} {
  lassign [split $line " "] function polarity name
  if {[string index $name 0] eq "\\"} {
    set name [db_name [string range $name 1 end]]
  }
  dict lappend found $function [list $polarity $name]
}
close $cut_file

proc cut_nets {function} {
  global found
  set block [ord::get_db_block]
  set names [lmap item [dict get $found $function] {lindex $item 1}]
  set cut ""
  set others {}
  foreach item [dict get $found $function] {
    lassign $item polarity name
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "$function net $name has no driver"
    }
    set inst [$driver getInst]
    set fed 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [lsearch -exact $names [[$iterm getNet] getName]] >= 0} {
        set fed 1
      }
    }
    if {$fed && [is_repeater $inst]} {
      continue
    }
    if {$polarity eq "true" && !$fed && $cut eq ""} {
      set cut $net
    } else {
      lappend others [list $polarity $net]
    }
  }
  if {$cut eq "" && [llength $others] == 0} {
    error "no net of its own carries $function"
  }
  return [list $cut $others]
}

# loads of a net, but for the given cells, move onto another net
proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $keep [$iterm getInst]] < 0} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# readout logic
# The new logic of the readout, synthesized by itself, reads the bin count,
# the new limit and flag registers, the write pointer, and the cut nets. The
# limit reaches it through an inverter at each flop, which also serves the
# register port's read data.
# Its sends take over every load of the over-threshold nets, whose function
# does not change, and its end-word bits stand in front of bit 15 of each
# queue entry.
proc nearest_carrier {function place} {
  global found
  set block [ord::get_db_block]
  set best ""
  foreach item [dict get $found $function] {
    lassign $item polarity name
    set net [$block findNet $name]
    if {$polarity ne "true" || [driver_of $net] eq ""} {
      continue
    }
    set gap [distance $place [centre [[driver_of $net] getInst]]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    error "no net carries $function"
  }
  return [lindex $best 1]
}

proc flop_named {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no flop $name"
  }
  return $inst
}

source $::env(RESULTS)/eco1_readout.tcl
set port_net [dict create]
for {set bit 0} {$bit < 10} {incr bit} {
  set count [flop_named "u_ring_accumulator.bin_count\[$bit\]\$_SDFF_PP0_"]
  dict set port_net "count_n\[$bit\]" [[$count findITerm QN] getNet]
  dict for {name flop} $flop_of {
    if {[string match "u_core_registers.bin_limit\\\[$bit\\\]*" $name]} {
      set limit [odb::dbNet_create $block "eco_limit_$bit"]
      set inverter [odb::dbInst_create $block [$db findMaster $eco_isolation_inverter] "eco_limit_inverter_$bit"]
      [$inverter findITerm A] connect [[$flop findITerm QN] getNet]
      [$inverter findITerm Y] connect $limit
      $inverter setLocation {*}[$flop getLocation]
      $inverter setPlacementStatus PLACED
      dict set port_net "limit\[$bit\]" $limit
    }
  }
}
for {set bit 0} {$bit < 2} {incr bit} {
  set pointer [flop_named "u_ring_accumulator.write_pointer\[$bit\]\$_SDFF_PP0_"]
  dict set port_net "write_pointer_n\[$bit\]" [[$pointer findITerm QN] getNet]
}
set truncated [dict get $flop_of "u_ring_accumulator.truncated\$_SDFFE_PP0P_"]
dict set port_net truncated_n [[$truncated findITerm QN] getNet]
set truncated_next [odb::dbNet_create $block eco_truncated_next]
[$truncated findITerm D] connect $truncated_next
dict set port_net truncated_next $truncated_next

# Each cut function hands its loads over to an output of the new logic.
# The sends replace the over-threshold nets that feed them, and the pushes
# the nets that the released readout built from those apart from them.
set replacement {over_low send_low over_high send_high push_first push_first push_second push_second}
set cuts [dict create]
foreach {function output} $replacement {
  dict set cuts $function [cut_nets $function]
  dict set port_net $output [odb::dbNet_create $block eco_$output]
}
# Where synthesis left a function only in complement, an inverter of its own
# at that net's driver gives the new logic its input, and stays on the
# complement net when that net's other loads move.
set source_inverters {}
foreach function {over_low over_high} {
  lassign [dict get $cuts $function] cut others
  if {$cut eq ""} {
    foreach item $others {
      lassign $item polarity net
      if {$polarity eq "complement"} {
        set cut [odb::dbNet_create $block eco_${function}]
        set inverter [odb::dbInst_create $block [$db findMaster $eco_isolation_inverter] eco_${function}_inverter]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $cut
        $inverter setLocation {*}[[[driver_of $net] getInst] getLocation]
        $inverter setPlacementStatus PLACED
        lappend source_inverters $inverter
        puts "eco readout logic: $function taken from [$net getName] through [$inverter getName]"
        break
      }
    }
  }
  if {$cut eq ""} {
    error "no net of its own carries $function"
  }
  dict set cuts $function [list $cut $others]
  dict set port_net $function $cut
}
set over_low [dict get $port_net over_low]
set over_high [dict get $port_net over_high]
set send_place [centre_of [list [[driver_of $over_low] getInst] [[driver_of $over_high] getInst]]]
dict set port_net readout_end [nearest_carrier readout_end $send_place]
dict set port_net reset [nearest_carrier reset $send_place]

# bit 15 of queue entry k is flop fifo[32k + 15]
set end_flops {}
for {set entry 0} {$entry < 4} {incr entry} {
  set flop [flop_named "u_ring_accumulator.fifo\[[expr {32 * $entry + 15}]\]\$_DFFE_PP_"]
  dict set port_net "end_bit_before\[$entry\]" [[$flop findITerm D] getNet]
  set end_bit [odb::dbNet_create $block "eco_end_bit_$entry"]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $end_bit
  dict set port_net "end_bit\[$entry\]" $end_bit
}

set send_cells {}
foreach item $eco_cells {
  lassign $item name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name} $pins {
    if {[dict exists $port_net $net_name]} {
      set net [dict get $port_net $net_name]
    } else {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$send_place
  $inst setPlacementStatus PLACED
  lappend send_cells $inst
}
foreach port [lmap item $eco_ports {lindex $item 0}] {
  if {![dict exists $port_net $port]} {
    error "port $port of the readout logic has no net"
  }
}
puts "eco readout logic: [llength $eco_cells] cells"

# The outputs take over every load of the cuts and of the other nets of the
# same function. A net of the opposite polarity is fed from the output by an
# inverter of its own.
foreach {function send} $replacement {
  lassign [dict get $cuts $function] cut others
  set send_net [dict get $port_net $send]
  if {$cut ne ""} {
    move_loads $cut $send_net $send_cells
    puts "eco readout logic: loads of [$cut getName] ($function) moved to $send"
  }
  set inverted ""
  foreach item $others {
    lassign $item polarity net
    if {$polarity eq "true"} {
      move_loads $net $send_net {}
    } else {
      if {$inverted eq ""} {
        set inverted [odb::dbNet_create $block eco_${send}_n]
        set inverter [odb::dbInst_create $block [$db findMaster $eco_isolation_inverter] eco_${send}_inverter]
        [$inverter findITerm A] connect $send_net
        [$inverter findITerm Y] connect $inverted
        $inverter setLocation {*}$send_place
        $inverter setPlacementStatus PLACED
      }
      move_loads $net $inverted $source_inverters
    }
    puts "eco readout logic: loads of [$net getName] ($polarity $function) moved to $send"
  }
}

# logic left driving nothing goes
set dead 1
while {$dead > 0} {
  set dead 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP)} [$master getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "eco readout logic: [$inst getName] drives nothing and goes"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dead
    }
  }
}

# new netlist
# The register and macro inputs whose drivers the netlist changes are listed.
proc register_inputs {} {
  set inputs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set driver [driver_of [$iterm getNet]]
          dict set inputs [$iterm getName] [expr {$driver eq "" ? [[$iterm getNet] getName] : [$driver getName]}]
        }
      }
    }
  }
  return $inputs
}
set pins_before [net_pins]
set inputs_before [register_inputs]
take_netlist $::env(RESULTS)/eco1_target.v
read_sdc $::env(SDC_FILE)
set file [open $reports/eco1_register_inputs.txt w]
dict for {pin net} [register_inputs] {
  if {![dict exists $inputs_before $pin]} {
    puts $file "new $pin $net"
  } elseif {[dict get $inputs_before $pin] ne $net} {
    puts $file "changed $pin [dict get $inputs_before $pin] -> $net"
  }
}
close $file

# Where a start net with little setup slack at the slow corner gained
# loads in the new netlist, those loads go behind a buffer of their own. The
# start net then drives what it drove before, plus one buffer input, and
# keeps its timing. Repair may take such a buffer out again where the new
# logic needs the time. Clock pins are moved onto their tree below.
set isolated 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ![dict exists $pins_before $name]} {
    continue
  }
  set loads_before [dict get $pins_before $name]
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"
        && [lsearch -exact -sorted $loads_before [$iterm getName]] < 0} {
      lappend new_loads $iterm
    }
  }
  set old_loads [expr {[llength [dict get $pins_before $name]] - 1}]
  if {[llength $new_loads] == 0 || $old_loads == 0 || [driver_of $net] eq ""} {
    continue
  }
  set slack [get_property [get_pins [[driver_of $net] getName]] slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack >= $eco_isolation_slack} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $eco_isolation_buffer] "eco_isolation_$isolated"]
  set branch [odb::dbNet_create $block "eco_isolation_net_$isolated"]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation {*}[[[lindex $new_loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr isolated
}
puts "eco netlist: $isolated start nets isolated from new loads"

set added {}
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    dict set kept $name 1
  } else {
    lappend added $inst
  }
}
set removed {}
dict for {name value} $start_cells {
  if {![dict exists $kept $name]} {
    lappend removed "$name [lindex $value 0]"
  }
}
set file [open $reports/eco1_netlist_cells.txt w]
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $file "removed $line"
}
close $file
puts "eco netlist: [llength $added] cells added, [llength $removed] removed"

# new flops
set new_flops {}
foreach inst $added {
  foreach pattern $eco_flop_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend new_flops $inst
      break
    }
  }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]
puts "eco netlist: [llength $new_flops] new flops"





# Nets of a buffer tree below a net that drive the given pin of scan flops,
# with those flops.
proc tree_leaves {net pin skip} {
  set leaves [dict create]
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend stack $output
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin && [lsearch -exact $skip $inst] < 0
                && [string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend leaves $net $inst
      }
    }
  }
  return $leaves
}

# The leaf of a tree whose flops lie nearest to a new flop.
proc nearest_leaf {flop root pin skip} {
  set leaves [tree_leaves $root $pin $skip]
  if {[dict size $leaves] == 0} {
    error "net [$root getName] reaches the $pin pin of no flop"
  }
  set place [centre $flop]
  set best ""
  dict for {leaf registers} $leaves {
    foreach register $registers {
      set gap [distance $place [centre $register]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $leaf [$register getName]]
      }
    }
  }
  return [lrange $best 1 2]
}

proc connect_to {iterm net} {
  $iterm disconnect
  $iterm connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# clock
# The netlist hangs a new flop on the root of its register group's clock,
# the gated clock of its group or the clock port. A flop behind a clock gate
# stands among the flops of its gate, and one on the clock port among the
# cells that it reads and drives. It is moved onto the leaf net of its tree
# whose flops lie nearest, as the tree builder would have clocked it.
foreach flop $new_flops {
  set root [[$flop findITerm CLK] getNet]
  if {[llength [$root getBTerms]] == 0} {
    set group [concat {*}[dict values [tree_leaves $root CLK $new_flops]]]
  } else {
    set group {}
    foreach pin {D QN} {
      foreach iterm [[[$flop findITerm $pin] getNet] getITerms] {
        if {[$iterm getInst] ne $flop} {
          lappend group [$iterm getInst]
        }
      }
    }
  }
  $flop setLocation {*}[centre_of $group]
}
foreach flop $new_flops {
  set root [[$flop findITerm CLK] getNet]
  lassign [nearest_leaf $flop $root CLK $new_flops] leaf neighbor
  connect_to [$flop findITerm CLK] $leaf
  puts [format "eco clock: %s on %s (root %s), next to %s" [$flop getName] [$leaf getName] [$root getName] $neighbor]
}

# scan swap
# As at the floorplan, a scan twin takes over the nets and then the name.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach flop $new_flops {
  set master_name [[$flop getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $flop
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    error "new flop [$flop getName] is a $master_name, which has no scan twin"
  }
  set name [$flop getName]
  set location [$flop getLocation]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$drive$flavor] "$name.scan"]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$flop findITerm $pin] getNet]
  }
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus PLACED
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  lappend scan_flops $scan_flop
}
set new_flops $scan_flops

# The scan enable, like the clock, comes from the nearest leaf of its tree.
foreach flop $new_flops {
  lassign [nearest_leaf $flop $scan_enable SE $new_flops] leaf neighbor
  connect_to [$flop findITerm SE] $leaf
  puts [format "eco scan enable: %s on %s, next to %s" [$flop getName] [$leaf getName] $neighbor]
}

# chains of the base layout, from each flop's scan input back through
# buffers to the flop or port before it
set successor [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      regexp {scan_in\[([0-9]+)\]} [[lindex $bterms 0] getName] -> index
      dict set heads $index $inst
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan input of [$inst getName] has no driver"
    }
    set source [$driver getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} {
      dict set successor [$source getName] $inst
      break
    }
    if {![is_repeater $source]} {
      error "scan input of [$inst getName] passes [$source getName]"
    }
    set net [[$source getFirstInput] getNet]
  }
}
set chains [dict create]
dict for {index head} $heads {
  set chain [list $head]
  while {[dict exists $successor [[lindex $chain end] getName]]} {
    lappend chain [dict get $successor [[lindex $chain end] getName]]
  }
  dict set chains $index $chain
}

proc chain_clock {chain} {
  set net [[[lindex $chain 0] findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {[is_repeater $inst]} {
      set net [[$inst getFirstInput] getNet]
    } elseif {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } else {
      error "clock of [[lindex $chain 0] getName] comes from [$inst getName]"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan stitching
# Each new flop goes into a chain of its own, the shortest first and the
# nearest among equals, between the two flops whose link passes nearest.
# The flop after the link takes its scan input from the new flop.
set taken {}
foreach flop $new_flops {
  set place [centre $flop]
  set shortest ""
  dict for {index chain} $chains {
    if {[lsearch -exact $taken $index] < 0 && [chain_clock $chain] eq $eco_scan_clock} {
      if {$shortest eq "" || [llength $chain] < $shortest} {
        set shortest [llength $chain]
      }
    }
  }
  if {$shortest eq ""} {
    error "no chain left for [$flop getName]"
  }
  set best ""
  dict for {index chain} $chains {
    if {[lsearch -exact $taken $index] >= 0 || [llength $chain] != $shortest || [chain_clock $chain] ne $eco_scan_clock} {
      continue
    }
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
      set gap [expr {[distance $place [centre [lindex $chain $position]]]
                     + [distance $place [centre [lindex $chain [expr {$position + 1}]]]]}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $index $position]
      }
    }
  }
  lassign $best gap index position
  set chain [dict get $chains $index]
  set next [lindex $chain [expr {$position + 1}]]
  set next_input [$next findITerm SI]
  set link [$next_input getNet]
  connect_to [$flop findITerm SI] $link
  connect_to $next_input [[$flop findITerm QN] getNet]
  dict set chains $index [linsert $chain [expr {$position + 1}] $flop]
  lappend taken $index
  puts [format "eco scan: %s on chain %d between %s and %s, %.1f um" [$flop getName] $index \
    [[lindex $chain $position] getName] [$next getName] [expr {$gap / double([$block getDbUnitsPerMicron])}]]
}

global_connect
set touched [clear_touched $pins_before]
file delete $reports/eco1_touched_nets.txt
append_nets $reports/eco1_touched_nets.txt $touched
puts "eco netlist: [llength $touched] nets touched"

set report [open $reports/scan_chains.rpt w]
dict for {index chain} [lsort -stride 2 -integer $chains] {
  puts $report [format "chain %2d %-8s %5d flops  first %s  last %s" $index [chain_clock $chain] [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

write_stage 11_eco1_netlist
