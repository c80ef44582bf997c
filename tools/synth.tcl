set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# libraries, LVT first because the first library sets the units
foreach library $::env(LIBERTY_SLOW) {
  read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source $::env(KIT)/setRC.tcl

# every plain flop must have a scan twin (DFFHQN to SDFH), and SLVT is left
# to timing repair, which has a cap on it
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* *_ASAP7_75t_SL}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a level's own defines, such as the derivative's lane count
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    read_rtl -define $define
  }
}
read_rtl -top kampala_bdt {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# without this a gate whose enable is tied high would be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

synthesize -stages $results/synth_stages
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $results/1_synth.v
