# ECO 1 on a base level's final layout

# new flops, by the registers of the patched RTL that the base lacks
set eco_flop_masters {DFFHQN* SDFH*}

# buffer between a start net with less setup slack than this and the new
# loads that it gained
set eco_isolation_slack 200
set eco_isolation_buffer BUFx2_ASAP7_75t_R
set eco_isolation_inverter INVx2_ASAP7_75t_R

# repair of the new cells alone, with the base flow's margins
set eco_setup_margin $setup_margin
set eco_hold_margin $hold_margin
set eco_repair_rounds 3

# flavor swaps of start cells on paths under the setup margin
set eco_flavor_passes 2
set eco_flavor_swaps 40

# scan: each new flop joins a different chain of this clock
set eco_scan_clock clk_core
