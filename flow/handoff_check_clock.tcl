set design $::env(DESIGN)
set corners $::env(HANDOFF_CORNERS)

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF)/${design}_$corner.lib
}

# The block stands in a frame as it will at the chip. The clock must be
# propagated, because the model's arcs hold the block's own clock tree and
# an ideal clock takes that insertion off again.
set frame $::env(HANDOFF_WORK)/frame.v
set file [open $frame w]
puts $file "module frame (clk_core, trig_valid);"
puts $file "  input clk_core;"
puts $file "  output trig_valid;"
puts $file "  $design block (.clk_core(clk_core), .trig_valid(trig_valid));"
puts $file "endmodule"
close $file
read_verilog $frame
link_design frame

create_clock -name clk_core -period $::env(CORE_PERIOD) [get_ports clk_core]
set_propagated_clock [all_clocks]
set_load 10 [get_ports trig_valid]
set_output_delay 0 -clock clk_core [get_ports trig_valid]

# clock-to-output of trig_valid, latest and earliest
set times {}
foreach corner $corners {
  foreach delay {max min} {
    set path [find_timing_paths -scene $corner -path_delay $delay -to [get_ports trig_valid]]
    if {[llength $path] == 0} {
      error "check clock: failed, no arc from clk_core to trig_valid at $corner"
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    dict set times $corner $delay $arrival
    puts [format "trig_valid %s %s %.1f ps" $corner $delay $arrival]
  }
}

# each corner faster than the one before it in the list
set faults {}
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
  foreach delay {max min} {
    if {[dict get $times $faster $delay] >= [dict get $times $slower $delay]} {
      lappend faults "$delay at $faster is not below $slower"
    }
  }
}
if {[llength $faults] > 0} {
  error "check clock: failed, [join $faults {, }]"
}
puts [format "check clock: passed, trig_valid clock-to-output %s" \
  [join [lmap corner $corners {format "%s %.1f" $corner [dict get $times $corner max]}] ", "]]
