# functional ECO
# The layout takes on the target netlist: cells and wires that still carry
# their signals stay, the new logic comes in next to its loads, and cells
# that no longer serve go. The solver proves the kept nets equal first, so
# only the logic that changed is cut in.
proc take_netlist {netlist} {
  return [update_netlist -top kampala_bdt $netlist]
}

# Repair weighs area against period. In the ECO the few new cells may grow
# as far as the margin needs.
proc eco_repair_options {} {
  set_opt_config -area_per_period 30
}
