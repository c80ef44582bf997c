source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_design 5_scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair runs on the stitched netlist: the chains change the loads on every
# flop output, and scan_en still needs a buffer tree for its SE pins.
estimate_parasitics -placement
repair_design

# A level with spare cells places them after global placement, so that they
# fill no room that the logic needs.
if {$spare_cells ne ""} {
  source [file join [file dirname [info script]] spare.tcl]
  insert_spare_groups
}

# The channel regions only steer global placement. The legalizer would keep
# every other cell out of them, the broadcast buffers too, so they go first.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
detailed_placement
improve_placement
optimize_mirroring
if {$spare_cells ne ""} {
  fix_spare_groups
}
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns

source [file join [file dirname [info script]] checks.tcl]
check_stage legal

write_stage 6_detail
