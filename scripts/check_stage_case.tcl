source flow/common.tcl
source flow/checks.tcl

if {[info exists ::env(CASE_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}

set case $::env(CASE)
if {[file extension $case] eq ".sdc"} {
  set ::env(SDC_FILE) $case
}
read_design $::env(CASE_DATABASE)
if {[file extension $case] eq ".tcl"} {
  source $case
}
check_stage $::env(CASE_PLACEMENT)
