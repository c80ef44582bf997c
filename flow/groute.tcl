set ::env(CORNERS) "slow fast"
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
read_design 7_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $lower_layers $route_adjustment_lower
set_global_routing_layer_adjustment $upper_layers $route_adjustment_upper

global_route -congestion_report_file $::env(RESULTS)/reports/8_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage 8_groute_first

# repair on the routes
global_route -start_incremental
repair_corners $setup_margin $hold_margin
detailed_placement
global_route -end_incremental

# The kit's technology LEF states no antenna rules and its library has no
# diode, so the check finds nothing and there is nothing to repair with. It
# runs so that a kit with rules shows its faults here.
check_placement
check_antennas -report_file $::env(RESULTS)/reports/8_groute_antenna.txt
estimate_parasitics -global_routing
report_stage 8_groute
report_wire_length -summary -global_route

source [file join [file dirname [info script]] checks.tcl]
check_stage legal

write_stage 8_groute
