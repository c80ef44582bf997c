# A chain of small buffers between the clk_core pin and its tree, as a tree
# built from a port on the wrong edge would have. Parasitics are estimated
# from the placement for every net, the tree's own too.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $::env(LIBERTY_SLOW) {
  read_liberty $library
}
read_def $::env(CLOCK_DEF)
source $::env(KIT)/setRC.tcl

set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set root [$port getNet]
set tree [odb::dbNet_create $block clk_core_delayed]
foreach iterm [$root getITerms] {
  $iterm disconnect
  $iterm connect $tree
}

lassign [$port getBBox] pin
set x [$pin xMin]
set y [$pin yMin]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set net $root
for {set stage 0} {$stage < 16} {incr stage} {
  set buffer [odb::dbInst_create $block $master clock_delay_$stage]
  $buffer setLocation $x [expr {$y + 2160}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if {$stage == 15} {
    set net $tree
  } else {
    set net [odb::dbNet_create $block clock_delay_net_$stage]
  }
  [$buffer findITerm Y] connect $net
}

estimate_parasitics -placement -spef_file $::env(CASE_OUTPUT).spef
write_def $::env(CASE_OUTPUT).def
