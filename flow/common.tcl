set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# timing libraries
# the slow corner alone unless CORNERS names more, as in "slow fast"
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(LIBERTY_[string toupper $corner]) {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library $::env(LIBERTY_[string toupper $corners]) {
    read_liberty $library
  }
}

# cells left to the flow
# flops without a scan twin and latches stay out, and SLVT stays out until a
# repair step frees it, because at most 25% of the instances may be SLVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG* *_ASAP7_75t_SL}

# a stage starts from the netlist or from the database of the stage before
proc read_design {input} {
  global results
  if {[file extension $input] eq ".odb"} {
    read_db $results/$input
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $results/$input
    link_design kampala_bdt
  }
  source $::env(KIT)/setRC.tcl
  read_sdc $::env(SDC_FILE)
}

proc write_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}
