source [file join [file dirname [info script]] eco1_common.tcl]

read_design 13_eco1_route.odb

# fill, as at the base level's finish
filler_placement $fill_cells
global_connect
check_placement

drt::check_drc -output_file $::env(RESULTS)/reports/final_drc.rpt
read_parasitics final
report_stage final

source [file join [file dirname [info script]] checks.tcl]
check_stage legal

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $physical_cells $::env(RESULTS)/final.v
