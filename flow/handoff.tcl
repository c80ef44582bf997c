set_thread_count $::env(THREADS)

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(RESULTS)/final.odb

# The constraints are the functional ones without set_driving_cell, so that
# no arc can hold the delay of a port driver, which the chip replaces with
# its own.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# parasitics
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing model
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(HANDOFF)/$::env(DESIGN)_$corner.lib
