# The worst hold slack into each side's link outputs and out of its link
# inputs at FF in the functional mode, on the final design with the sign-off
# run's parasitics, with both minimum delays 0 ps from the mean clock arrival.
set corner FF

source [file join [file dirname [info script]] read_corner.tcl]
read_corner "link hold" $corner

# mean arrival
set ::clock_tree_built 1
set mean [mean_clock_arrival clk_core]
if {$mean <= 0} {
  error "link hold failed: clk_core has no mean arrival at its registers"
}

# As in check_links.tcl, the delays are numbers from the clock edge and the
# measured mean, so that no reference register's early or late arrival
# stands in for the mean.
set_input_delay -clock clk_core -min $mean [get_ports {west_in_* east_in_*}]
set_output_delay -clock clk_core -min [expr {-$mean}] [get_ports {west_out_* east_out_*}]

foreach side {west east} {
  foreach direction {output input} {
    set ports [get_ports ${side}_[dict get {output out input in} $direction]_*]
    if {$direction eq "output"} {
      set paths [find_timing_paths -to $ports -path_delay min -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $ports -path_delay min -group_path_count 1]
    }
    if {[llength $paths] != 1 || ![string is double -strict [get_property $paths slack]]} {
      error "link hold failed: no timed $side $direction path"
    }
    set point [expr {$direction eq "output" ? [get_property $paths endpoint] : [get_property $paths startpoint]}]
    puts [format "link_hold_ps %s %s %s slack %.1f port %s" $corner $side $direction \
      [get_property $paths slack] [get_full_name $point]]
  }
}
puts [format "link hold: mean clk_core arrival %.1f ps at %s, slacks with the constraints' hold uncertainty" $mean $corner]
