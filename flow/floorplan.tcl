source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_design 1_synth.v

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan swap
# The scan flop has two more pins than the plain one, so the master can't be
# swapped in place: a new instance takes over the nets and then the name.
# Every SI is tied low on one net until stitching. Any buffers that repair
# puts behind that tie are left driving nothing then, and go.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_TIELOW" && [string match *_L [$master getName]]} {
      set tie_master $master
    }
  }
}
set scan_tie [odb::dbNet_create $block scan_in_tie]
[[odb::dbInst_create $block $tie_master scan_in_tie] findITerm L] connect $scan_tie
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFH$drive$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "$name.scan"]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_tie
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
set left_over 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    incr left_over
  }
}
if {$left_over > 0} {
  error "$left_over sequential cells have no scan twin"
}
puts "scan swap: $swapped flops"

# logic flavor
# A level may give all logic that synthesis mapped to RVT another flavor, as
# the speed grade does with LVT. Flavors share their footprints, so the swap
# keeps the area and the outline.
if {$logic_flavor ne ""} {
  set flavored 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $master_name "_ASAP7_75t_$logic_flavor" flavor_name]} {
      set flavor_master [$db findMaster $flavor_name]
      if {$flavor_master eq "NULL"} {
        error "no $logic_flavor twin for $master_name"
      }
      $inst swapMaster $flavor_master
      incr flavored
    }
  }
  puts "logic flavor: $flavored cells to $logic_flavor"
}

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set site [[$inst getMaster] getSite]
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]

# Height steps of 2.16 um put the core edges on both the row grid (0.27) and
# the M4 track grid (0.048), so macros flush with an edge have their pins on
# tracks.
set height_step 2.16
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set sized_height [expr {$height_step * round(sqrt($core_target / $core_aspect) / $height_step)}]
set sized_width [expr {2 * $site_width * round($core_target / $sized_height / $site_width / 2)}]
puts [format "core sized at %.0f%%: %.3f x %.3f um, frozen outline %s x %s um" \
  [expr {100 * $core_utilization}] $sized_width $sized_height $core_width_frozen $core_height_frozen]

# The outline stays as frozen with the RTL, because the chip places the slices
# by it. RTL changes since then move the utilization, which the floorplan check
# holds to the target. A level whose outline is not frozen yet takes the sized
# one.
if {$core_width_frozen eq "" || $core_height_frozen eq ""} {
  set core_width $sized_width
  set core_height $sized_height
} else {
  set core_width $core_width_frozen
  set core_height $core_height_frozen
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(KIT)/make_tracks.tcl

puts [format "core %.3f x %.3f um, cells %.1f um2 after scan swap, macros %.1f um2, utilization %.2f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_fixed {name x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu) / double($dbu)}]
  set y [expr {round($y * $dbu / 48) * 48.0 / $dbu}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "macro %-50s %8.3f %8.3f %s" $name $x $y $orientation]
}

set tree_macros [macros_of fakeram7_64x256]
set ring_macros [macros_of fakeram7_256x32]
set bank_macros [macros_of fakeram7_128x64]
set map_macros [macros_of fakeram_256x128]
if {[llength $tree_macros] != 3 || [llength $ring_macros] != 2 || [llength $bank_macros] != 3 || [llength $map_macros] != 1} {
  error "expected 3 tree, 2 ring, 3 hit-map and 1 neighbor-map macros"
}
lassign [macro_size fakeram7_64x256] tree_width tree_height
lassign [macro_size fakeram7_256x32] ring_width ring_height
lassign [macro_size fakeram7_128x64] bank_width bank_height
lassign [macro_size fakeram_256x128] map_width map_height

# Every macro has its pins on the west edge in R0, so MY turns them east.
# Ring memories sit in the north-east corner and face each other across the
# ring channel, whose mouth opens south to the ring logic.
set ring_east_x [expr {$core_ux - $ring_width}]
set ring_west_x [expr {$ring_east_x - $ring_channel - $ring_width}]
place_fixed [lindex $ring_macros 0] $ring_west_x [expr {$core_uy - $ring_height}] MY
place_fixed [lindex $ring_macros 1] $ring_east_x [expr {$core_uy - $ring_height}] R0

# Tree memories run west from the ring memories along the north edge, each
# with its pin channel on its west side. The back of the last one meets the
# back of the west ring memory with only the two halos between them.
set x [expr {$ring_west_x - 2 * $macro_halo_x}]
foreach name [lreverse $tree_macros] {
  set x [expr {$x - $tree_width}]
  place_fixed $name $x [expr {$core_uy - $tree_height}] R0
  set x [expr {$x - $tree_channel}]
}
set register_zone_x $x

# neighbor map at the south-west corner, pins east toward the builder
place_fixed [lindex $map_macros 0] $core_lx $core_ly MY

# Hit-map banks sit on the south edge, centred. The first two face each other
# across one channel and the third faces its own. The intake and the hit
# pins sit at these channels.
set bank_group [expr {3 * $bank_width + 2 * $bank_channel}]
set x [expr {($core_lx + $core_ux - $bank_group) / 2}]
foreach name $bank_macros orientation {MY R0 R0} {
  place_fixed $name $x $core_ly $orientation
  set x [expr {$x + $bank_width + $bank_channel}]
}
set bank_channels_lx [expr {($core_lx + $core_ux - $bank_group) / 2 + $bank_width}]
set bank_channels_ux [expr {$bank_channels_lx + 2 * $bank_channel + $bank_width}]

# tree word slices
# The flops that a tree memory's read data feeds are its slice of the tree
# word register. They are held in that memory's pin channel, from where the
# word is broadcast south to the lanes.
foreach name $tree_macros {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set channel_width [expr {round(($tree_channel - 2 * $macro_halo_x) * $dbu)}]
  if {[$macro getOrient] eq "R0"} {
    set channel_ux [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
    set channel_lx [expr {$channel_ux - $channel_width}]
  } else {
    set channel_lx [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
    set channel_ux [expr {$channel_lx + $channel_width}]
  }
  set region [odb::dbRegion_create $block "channel_$name"]
  odb::dbBox_create $region $channel_lx [$box yMin] $channel_ux [$box yMax]
  $region setRegionType INCLUSIVE
  set slice 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match rd_out* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[string match SDFH* [[$flop getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
        $region addInst $flop
        incr slice
      }
    }
  }
  puts "tree word slice of $name: $slice flops in its channel"
}

# rows and taps
set tap_master ""
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {$tap_master eq "" && [$master getType] eq "CORE_WELLTAP" && [string match *_L [$master getName]]
        && [llength [$master getMTerms]] <= 2} {
      set tap_master [$master getName]
    }
  }
}
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# pins
# Scan pins go in pairs along the south edge, one pair under each
# sixteenth of the core, so that the chains stitched later by location
# start and end near their own pins. The register chain takes the west end.
set pin_step [expr {$core_width / $scan_chains_core}]
set half_pair 0.96
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set x [expr {$core_lx + ($chain + 0.5) * $pin_step}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
    -location [list [expr {$x - $half_pair}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
    -location [list [expr {$x + $half_pair}] 0] -force_to_die_boundary
}
set x [expr {$core_lx + 0.25 * $pin_step}]
place_pin -pin_name "scan_in\[$scan_chains_core\]" -layer $pin_layer_vertical \
  -location [list [expr {$x - $half_pair}] 0] -force_to_die_boundary
place_pin -pin_name "scan_out\[$scan_chains_core\]" -layer $pin_layer_vertical \
  -location [list [expr {$x + $half_pair}] 0] -force_to_die_boundary

# link pins
# Slices abut, so each west pin must sit level with the east pin that it
# meets in the next slice. Both edges use the band that the neighbor map and
# the ring memories leave free. Inputs and outputs alternate so that the
# registers of each side stay next to their pins.
set link_layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set link_pin_width [expr {double([$link_layer getWidth]) / $dbu}]
set band_ly [expr {$core_ly + $map_height + $macro_halo_y + $link_pin_width / 2}]
set band_uy [expr {$core_uy - $ring_height - $macro_halo_y - $link_pin_width / 2}]
set band_tracks {}
foreach y [[$block findTrackGrid $link_layer] getGridY] {
  set y [expr {double($y) / $dbu}]
  if {$y >= $band_ly && $y <= $band_uy} {
    lappend band_tracks $y
  }
}
set link_width 0
foreach bterm [$block getBTerms] {
  if {[string match {west_in_data\[*} [$bterm getName]]} {
    incr link_width
  }
}
set link_slots [expr {2 * $link_width + 2}]
set link_step [expr {([llength $band_tracks] - 1) / ($link_slots - 1)}]
if {$link_step < 1} {
  error "[llength $band_tracks] tracks between the neighbor map and the ring memories, $link_slots link pins per edge"
}
set first_track [expr {([llength $band_tracks] - 1 - $link_step * ($link_slots - 1)) / 2}]

set link_pairs {}
for {set bit 0} {$bit < $link_width} {incr bit} {
  lappend link_pairs "west_in_data\[$bit\]" "east_out_data\[$bit\]" "west_out_data\[$bit\]" "east_in_data\[$bit\]"
}
lappend link_pairs west_in_valid east_out_valid west_out_valid east_in_valid
set slot 0
foreach {west_pin east_pin} $link_pairs {
  set y [lindex $band_tracks [expr {$first_track + $slot * $link_step}]]
  place_pin -pin_name $west_pin -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east_pin -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
  incr slot
}
puts [format "link pins: %d a side on %s from %.3f to %.3f um, every %d tracks (%.3f um)" \
  $slot $pin_layer_horizontal [lindex $band_tracks $first_track] $y $link_step \
  [expr {$link_step * ([lindex $band_tracks 1] - [lindex $band_tracks 0])}]]

set hit_region [format "bottom:%.2f-%.2f" $bank_channels_lx $bank_channels_ux]
set_io_pin_constraint -pin_names [get_ports {hit_* clk_core rst_core_n scan_en scan_mode}] -region $hit_region
set_io_pin_constraint -pin_names [get_ports {trig_*}] \
  -region [format "top:%.2f-%.2f" $ring_west_x $core_ux]
set_io_pin_constraint -pin_names [get_ports {reg_* clk_reg rst_reg_n}] \
  -region [format "top:%.2f-%.2f" $core_lx $register_zone_x]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# pins of the slot
# A level that takes another level's slot in the chip gets every pin as that
# level's pin table gives it, on the same layer, place and shape, because
# the chip's wires to the slot are already drawn.
if {$slot_pins ne ""} {
  set file [open $slot_pins]
  set slot_count 0
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "slot pin $name is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr slot_count
  }
  close $file
  if {$slot_count != [llength [$block getBTerms]]} {
    error "the slot's pin table has $slot_count pins, the design [llength [$block getBTerms]] ports"
  }
  puts "slot pins: $slot_count from $slot_pins"
}

# port registers
# The registers that an input port feeds and those that drive an output
# port, directly or through one buffer or inverter, are held in a strip along
# the core edge next to their own pins, so that the timing views of the block
# do not depend on where global placement would have put them. The strips
# leave out the macros and their halos, and like the tree word channels they
# only steer global placement.
proc is_repeater {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc port_registers_of {bterm} {
  set found {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_repeater $inst] && [$iterm isInputSignal]} {
        foreach load [[[$inst getFirstOutput] getNet] getITerms] {
          if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
            lappend found [$load getInst]
          }
        }
      }
    }
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach driver [[[$inst getFirstInput] getNet] getITerms] {
        if {[$driver isOutputSignal] && [is_register [$driver getInst]]} {
          lappend found [$driver getInst]
        }
      }
    }
  }
  return $found
}

# Cuts a box around every macro and its halo, and keeps the pieces that can
# hold a row of registers.
proc free_boxes {box} {
  global macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [list $box]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    set mlx [expr {[$macro xMin] - round($macro_halo_x * $dbu)}]
    set mly [expr {[$macro yMin] - round($macro_halo_y * $dbu)}]
    set mux [expr {[$macro xMax] + round($macro_halo_x * $dbu)}]
    set muy [expr {[$macro yMax] + round($macro_halo_y * $dbu)}]
    set pieces {}
    foreach piece $boxes {
      lassign $piece lx ly ux uy
      if {$mlx >= $ux || $mux <= $lx || $mly >= $uy || $muy <= $ly} {
        lappend pieces $piece
        continue
      }
      lappend pieces [list $lx $ly $mlx $uy] [list $mux $ly $ux $uy]
      lappend pieces [list [expr {max($lx, $mlx)}] $ly [expr {min($ux, $mux)}] $mly]
      lappend pieces [list [expr {max($lx, $mlx)}] $muy [expr {min($ux, $mux)}] $uy]
    }
    set boxes {}
    foreach piece $pieces {
      lassign $piece lx ly ux uy
      if {$ux - $lx >= 2 * $dbu && $uy - $ly >= 2 * $dbu} {
        lappend boxes $piece
      }
    }
  }
  return $boxes
}

set core [$block getCoreArea]
set die [$block getDieArea]
set depth [expr {round($port_region_depth * $dbu)}]
set spread [expr {round($port_region_spread * $dbu)}]
foreach {interface patterns} $port_interfaces {
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend pins $bterm
        break
      }
    }
  }

  # strip along the edge of the pins
  set lx 1e12
  set ly 1e12
  set ux -1e12
  set uy -1e12
  foreach bterm $pins {
    set pin [$bterm getBBox]
    set lx [expr {min($lx, [$pin xMin])}]
    set ly [expr {min($ly, [$pin yMin])}]
    set ux [expr {max($ux, [$pin xMax])}]
    set uy [expr {max($uy, [$pin yMax])}]
  }
  if {$lx <= [$die xMin]} {
    set strip [list [$core xMin] [expr {$ly - $spread}] [expr {[$core xMin] + $depth}] [expr {$uy + $spread}]]
  } elseif {$ux >= [$die xMax]} {
    set strip [list [expr {[$core xMax] - $depth}] [expr {$ly - $spread}] [$core xMax] [expr {$uy + $spread}]]
  } elseif {$ly <= [$die yMin]} {
    set strip [list [expr {$lx - $spread}] [$core yMin] [expr {$ux + $spread}] [expr {[$core yMin] + $depth}]]
  } else {
    set strip [list [expr {$lx - $spread}] [expr {[$core yMax] - $depth}] [expr {$ux + $spread}] [$core yMax]]
  }
  lassign $strip lx ly ux uy
  set strip [list [expr {max($lx, [$core xMin])}] [expr {max($ly, [$core yMin])}] \
                  [expr {min($ux, [$core xMax])}] [expr {min($uy, [$core yMax])}]]
  set boxes [free_boxes $strip]
  if {[llength $boxes] == 0} {
    error "no room for the $interface registers next to their pins"
  }

  # Each register goes to the piece nearest its own pin.
  set regions {}
  foreach box $boxes {
    lassign $box blx bly bux buy
    set region [odb::dbRegion_create $block "ports_${interface}_[llength $regions]"]
    odb::dbBox_create $region $blx $bly $bux $buy
    $region setRegionType INCLUSIVE
    lappend regions $region
  }
  set placed 0
  foreach bterm $pins {
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach box $boxes region $regions {
      lassign $box blx bly bux buy
      set distance [expr {max($blx - $x, 0, $x - $bux) + max($bly - $y, 0, $y - $buy)}]
      if {$distance < $best_distance} {
        set best $region
        set best_distance $distance
      }
    }
    foreach register [port_registers_of $bterm] {
      if {[$register getRegion] eq "NULL"} {
        $best addInst $register
        incr placed
      }
    }
  }
  set area 0.0
  foreach box $boxes {
    lassign $box blx bly bux buy
    set area [expr {$area + double($bux - $blx) * ($buy - $bly) / $dbu / $dbu}]
  }
  puts [format "port registers of %s: %d in %d strip%s of %.0f um2 next to %d pins" \
    $interface $placed [llength $boxes] [expr {[llength $boxes] > 1 ? "s" : ""}] $area [llength $pins]]
}

write_stage 2_floorplan
