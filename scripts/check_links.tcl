set corner $::env(CLOCK_CORNER)
set limit 350.0

source [file join [file dirname [info script]] read_corner.tcl]
read_corner "link check" $corner

# drivers without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
set counted 0
foreach line [split [string trim $annotation] \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
    incr counted $count
  } elseif {[regexp {^\S+$} $line]} {
    lappend bare $line
  } elseif {$line ne ""} {
    error "link check failed at $corner: unparsed line of the annotation report: $line"
  }
}
if {$counted != [llength $bare]} {
  error "link check failed at $corner: the annotation report counts $counted drivers and lists [llength $bare]"
}

# mean arrival
set ::clock_tree_built 1
set mean [mean_clock_arrival clk_core]
if {$mean <= 0} {
  error "link check failed at $corner: clk_core has no mean arrival at its registers"
}

# The link delays are set as numbers from the clock edge and the measured
# mean instead of with at_mean_arrival's reference pin. With a reference pin
# the timer counts from that one register's early arrival for an output and
# its late arrival for an input, and credits reconvergence between it and
# the launch register, so the figures would no longer start at the mean.
set period [get_property [get_clocks clk_core] period]
set_input_delay -clock clk_core -max [expr {$period - $limit + $mean}] [get_ports {west_in_* east_in_*}]
set_output_delay -clock clk_core -max [expr {$period - $limit - $mean}] [get_ports {west_out_* east_out_*}]

# The 30 ps of setup uncertainty lies outside the 350 ps, in the part of the
# period left for skew between slices, so it is taken off for this check.
set_clock_uncertainty -setup 0 [get_clocks clk_core]

# ports
# Input bits that the design never reads have no load, and output bits that
# no register drives come from a tie cell. Neither has a path to time.
proc without_path {port direction} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return [expr {$direction eq "input"}]
  }
  set loads 0
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} {
      incr loads
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      set tied 1
      foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          set tied 0
        }
      }
    }
  }
  expr {$direction eq "input" ? $loads == 0 : $tied}
}

# paths
set faults {}
set worst_output 0.0
set worst_input 0.0
foreach side {west east} {
  foreach direction {output input} {
    set ports [get_ports ${side}_[dict get {output out input in} $direction]_*]
    if {[llength $ports] == 0} {
      lappend faults "$side has no ${direction} ports"
      continue
    }

    set worst {}
    set timed 0
    set apart 0
    foreach port $ports {
      set name [get_full_name $port]
      if {[without_path $name $direction]} {
        incr apart
        continue
      }
      if {$direction eq "output"} {
        set path [find_timing_paths -to $port -path_delay max]
      } else {
        set path [find_timing_paths -from $port -path_delay max]
      }
      if {[llength $path] != 1 || ![string is double -strict [get_property $path slack]]} {
        lappend faults "$name has no timed path"
        continue
      }
      incr timed

      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin in $bare} {
          lappend faults "$name passes $pin, whose net has no parasitics"
        }
      }

      set figure [expr {$limit - [get_property $path slack]}]
      if {$direction eq "output"} {
        set register [get_full_name [get_property [get_property $path startpoint] instance]]
      } else {
        set register [get_full_name [get_property [get_property $path endpoint] instance]]
      }
      if {$figure > $limit} {
        lappend faults [format "%s path %.1f ps over %.0f ps, register %s" $name $figure $limit $register]
      }
      if {[llength $worst] == 0 || $figure > [lindex $worst 0]} {
        set worst [list $figure $name $register $port]
      }
    }
    if {$timed == 0} {
      lappend faults "$side has no timed ${direction} path"
      continue
    }

    lassign $worst figure name register port
    puts [format "link_path_ps %s %s %s %.1f port %s register %s (%d ports timed, %d %s)" \
      $corner $side $direction $figure $name $register $timed $apart [dict get {output tied input unread} $direction]]
    if {$direction eq "output"} {
      set worst_output [expr {max($worst_output, $figure)}]
      report_checks -to $port -path_delay max -fields {slew cap} -digits 1
    } else {
      set worst_input [expr {max($worst_input, $figure)}]
      report_checks -from $port -path_delay max -fields {slew cap} -digits 1
    }
  }
}

foreach fault [lrange $faults 0 19] {
  puts "link_fault $corner $fault"
}
if {[llength $faults] > 0} {
  error [format "link check failed at %s: worst output %.1f ps and input %.1f ps against %.0f ps, %d %s" \
    $corner $worst_output $worst_input $limit [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]]
}
puts [format "link check passed at %s: worst output %.1f ps and input %.1f ps from the mean arrival of %.1f ps, within %.0f ps" \
  $corner $worst_output $worst_input $mean $limit]
