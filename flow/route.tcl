set ::env(CORNERS) "slow fast"
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
read_design 8_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $::env(RESULTS)/reports/9_route_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS)/reports/9_route_antenna.txt
report_wire_length -summary -detailed_route

read_parasitics 9_route
report_stage 9_route

source [file join [file dirname [info script]] checks.tcl]
check_stage legal

write_stage 9_route
