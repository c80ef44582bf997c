# Worst setup slack at SS of the path groups that the speed grade's timing
# plan names, on a stage database of the flow, with placement parasitics
# before global routing and global-route parasitics after it. One line a
# group, then the worst path of each in full.
source flow/common.tcl
source flow/settings.tcl
source flow/timing.tcl

set stage $::env(TRIAL_STAGE)
if {[string index $stage 0] >= 7} {
  set ::clock_tree_built 1
}
read_design $stage.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[string index $stage 0] >= 8} {
  set_global_routing_layer_adjustment $lower_layers $route_adjustment_lower
  set_global_routing_layer_adjustment $upper_layers $route_adjustment_upper
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set ring0 {u_ring_accumulator.g_bank[0].u_sram.u_macro}
set ring1 {u_ring_accumulator.g_bank[1].u_sram.u_macro}
set decisions [get_pins -hierarchical {u_tree_engine.g_lane*decisions*/D}]
set tree_word [get_pins -hierarchical {u_tree_memory.g_word*slice*/CLK}]
set register_inputs [all_registers -data_pins]
set groups [list \
  "vote into bin memory 1" [list -to [get_pins $ring1/*_in*]] \
  "vote into bin memory 0" [list -to [get_pins $ring0/*_in*]] \
  "readout from bin memory 1" [list -through [get_pins $ring1/rd_out*] -to $register_inputs] \
  "readout from bin memory 0" [list -through [get_pins $ring0/rd_out*] -to $register_inputs] \
  "broadcast into S2" [list -from $tree_word -to $decisions] \
  "S2 from the features" [list -to $decisions] \
  "whole design" {}]

set worst {}
foreach {name selection} $groups {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$selection] 0]
  if {[llength $path] == 0} {
    error "trial paths: no path for $name"
  }
  lappend worst $name $path
  puts [format "group %-28s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach {name path} $worst {
  puts "\n$name"
  report_checks -path_delay max {*}[dict get $groups $name] -fields {fanout cap slew} -digits 1
}
