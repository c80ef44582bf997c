source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# wiring that the cut took off
set taken [dict create]
set file [open $results/eco2_removed.txt]
while {[gets $file line] >= 0} {
  lassign [split [lindex [split $line "|"] 0] " "] id name layer x1 y1 x2 y2
  dict lappend taken $name [list $id $layer $x1 $y1 $x2 $y2]
}
close $file

proc put_back {net ids} {
  global taken
  set tech [ord::get_db_tech]
  foreach id $ids {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [dict get $taken [$net getName]] {
      lassign $shape shape_id layer x1 y1 x2 y2
      if {$shape_id == $id} {
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
  }
}

# cuts checked
# Taking wiring off can break a rule where it leaves a line end beside
# another net. The start was clean, so each violation in the patched layout
# comes from a cut, and the wiring taken off within 0.1 um of it is put
# back, round by round.
read_def $results/eco2_patched.def
set block [ord::get_db_block]
array set restored {}
for {set round 1} {$round <= 5} {incr round} {
  set report $::env(RESULTS)/reports/eco2_cut_drc_$round.rpt
  drt::check_drc -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set violations 0
  set count 0
  foreach {- srcs x1 y1 x2 y2} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    incr violations
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}] bx1 by1 bx2 by2
    foreach source [split $srcs " "] {
      set name [string range $source 4 end]
      if {![string match net:* $source] || ![dict exists $taken $name]} {
        continue
      }
      set ids {}
      foreach shape [dict get $taken $name] {
        lassign $shape id layer x1 y1 x2 y2
        if {![info exists restored($id)] && $x1 <= $bx2 + 100 && $bx1 - 100 <= $x2 && $y1 <= $by2 + 100 && $by1 - 100 <= $y2} {
          set restored($id) $name
          lappend ids $id
        }
      }
      put_back [$block findNet $name] [lsort -unique $ids]
      incr count [llength [lsort -unique $ids]]
    }
  }
  puts "eco route: cut check $round, $violations violations, $count elements put back"
  if {$count == 0} {
    break
  }
}
if {$violations > 0} {
  error "eco route: $violations violations in the patched layout that no wiring put back cures"
}
set file [open $results/eco2_restored.txt w]
foreach id [lsort -integer [array names restored]] {
  puts $file $id
}
close $file
odb::dbChip_destroy [[ord::get_db] getChip]

# scratch layout, as the cut step wrote it
read_def $results/eco2_scratch.def
set block [ord::get_db_block]

# routed nets, and the held wires that joins land on
set routed {}
set taps [dict create]
set file [open $results/eco2_route_nets.txt]
while {[gets $file line] >= 0} {
  set fields [split $line " "]
  lappend routed [lindex $fields 0]
  if {[llength $fields] == 7} {
    dict lappend taps [lindex $fields 1] [lrange $fields 2 end]
  }
}
close $file

# held wiring
# Every wire in the layout becomes a special wire of its net, which the
# router neither moves nor routes again, and every net that is not routed
# here is made special. A tap's wire and the pads of vias on it are left
# out, since the port drawn on the tap stands for them; the cuts stay.
proc on_tap {layer x1 y1 x2 y2 taps within} {
  foreach tap $taps {
    lassign $tap tap_layer tx1 ty1 tx2 ty2
    if {$layer ne $tap_layer} {
      continue
    }
    if {$within ? ($tx1 <= $x1 && $ty1 <= $y1 && $x2 <= $tx2 && $y2 <= $ty2)
                : ($x1 < $tx2 && $tx1 < $x2 && $y1 < $ty2 && $ty1 < $y2)} {
      return 1
    }
  }
  return 0
}

proc hold_wiring {net taps} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    incr count
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
      if {![on_tap [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $taps 1]} {
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      continue
    }
    set via [$shape getTechVia]
    set box [$via getBBox]
    set x [expr {[$shape xMin] - [$box xMin]}]
    set y [expr {[$shape yMin] - [$box yMin]}]
    if {[llength $taps] == 0} {
      odb::dbSBox_create $swire $via $x $y NONE
      continue
    }
    foreach part [$via getBoxes] {
      set layer [$part getTechLayer]
      set x1 [expr {$x + [$part xMin]}]
      set y1 [expr {$y + [$part yMin]}]
      set x2 [expr {$x + [$part xMax]}]
      set y2 [expr {$y + [$part yMax]}]
      if {![on_tap [$layer getName] $x1 $y1 $x2 $y2 $taps 0]} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set net_taps [expr {[dict exists $taps [$net getName]] ? [dict get $taps [$net getName]] : {}}]
  incr held_shapes [hold_wiring $net $net_taps]
  if {[lsearch -exact $routed [$net getName]] < 0} {
    $net setSpecial
    lappend held $net
  }
}
foreach {id name} [array get restored] {
  put_back [$block findNet $name] $id
}
puts "eco route: [llength $held] nets held, $held_shapes shapes, [llength $routed] nets to route"

# route
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $::env(RESULTS)/reports/eco2_route_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -no_timing \
  -output_drc $::env(RESULTS)/reports/eco2_route_drc.rpt -verbose 1

# only the routed nets' wires are written
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $results/eco2_routed.def
