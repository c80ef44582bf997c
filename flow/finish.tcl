set ::env(CORNERS) "slow fast"
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
read_design 10_eco.odb

# fill
# Fill and decap cells hold nothing above M1, so they go in after routing.
# Each gap takes the flavor of its neighbors, so all three are offered.
filler_placement $fill_cells
global_connect
check_placement

drt::check_drc -output_file $::env(RESULTS)/reports/final_drc.rpt
read_parasitics final
report_stage final

source [file join [file dirname [info script]] checks.tcl]
check_stage legal

# outputs
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $physical_cells $::env(RESULTS)/final.v
