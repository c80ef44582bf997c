source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_design 3_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_tns
report_wns

source [file join [file dirname [info script]] checks.tcl]
check_stage global

write_stage 4_place
