set ::env(CORNERS) "slow fast"
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1

# spliced layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $results/eco2_spliced.def
source $::env(KIT)/setRC.tcl
read_sdc $::env(SDC_FILE)

# routing checks
# The checker's report holds one entry a violation, and check_wiring lists
# opens, dead ends and overlaps, which the checker does not mark.
set drc_report $::env(RESULTS)/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set violations [llength [regexp -all -inline -line {^violation type:} [read $file]]]
close $file

# Wiring that the route stage put back beside a cut ends where the rest of
# the stub was taken off, and those dead ends are expected.
set restored {}
set file [open $results/eco2_restored.txt]
while {[gets $file line] >= 0} {
  lappend restored [string trim $line]
}
close $file
set put_back {}
set file [open $results/eco2_removed.txt]
while {[gets $file line] >= 0} {
  lassign [split [lindex [split $line "|"] 0] " "] id name layer x1 y1 x2 y2
  if {$id in $restored} {
    lappend put_back [list $name $layer $x1 $y1 $x2 $y2]
  }
}
close $file

proc put_back_end {name layer x y} {
  global put_back
  foreach shape $put_back {
    lassign $shape shape_name shape_layer x1 y1 x2 y2
    if {$shape_name eq $name && $shape_layer eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set total [check_wiring]
with_output_to_variable wiring {check_wiring -verbose}
set expected 0
foreach line [split $wiring "\n"] {
  if {[regexp {^DeadEnd (\S+) (\S+) \(([-\d.]+), ([-\d.]+)\)} $line -> name layer x y]
      && [put_back_end $name $layer [expr {round($x * 1000)}] [expr {round($y * 1000)}]]} {
    incr expected
  } elseif {[string trim $line] ne ""} {
    puts $line
  }
}
set faults [expr {$total - $expected}]
puts "eco finish: $violations router violations, $faults wiring faults, $expected dead ends of wiring put back"
if {$violations > 0 || $faults > 0} {
  error "eco finish: the spliced layout fails the routing checks"
}

# outputs
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $physical_cells $::env(RESULTS)/final.v

read_parasitics final
report_stage final

source [file join [file dirname [info script]] checks.tcl]
check_stage legal
