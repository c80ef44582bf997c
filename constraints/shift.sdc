# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have one timing view for all corners, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# scan controls
# shift mode runs with scan enable and scan mode high, which opens every clock
# gate. the flow's timer passes no edge through a clock gate whose test enable
# is held high, so the registers behind the gates are timed in shift by
# sign-off alone
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# resets
# both reset pins are held released while the chains shift. a pin's only load
# is the data input of the first stage of its reset_sync, which the scan flop
# ignores while scan enable is high, and the three stages shift like any
# other flop on the chains
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load -pin_load 4 [get_ports {west_out_* east_out_*}]
set_load -pin_load 10 [get_ports {hit_ready trig_valid trig_data* reg_ack reg_rdata* scan_out*}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set register_clock [at_mean_arrival clk_reg]

# neighbor links
set_input_delay {*}$core_clock -max 350 [get_ports {west_in_* east_in_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {west_in_* east_in_*}]
set_output_delay {*}$core_clock -max 350 [get_ports {west_out_* east_out_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {west_out_* east_out_*}]

# hit input
set_input_delay {*}$core_clock -max 500 [get_ports {hit_valid hit_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {hit_valid hit_data*}]
set_output_delay {*}$core_clock -max 500 [get_ports hit_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hit_ready]

# trigger output
set_input_delay {*}$core_clock -max 450 [get_ports trig_ready]
set_input_delay {*}$core_clock -min 0 [get_ports trig_ready]
set_output_delay {*}$core_clock -max 450 [get_ports {trig_valid trig_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {trig_valid trig_data*}]

# register port
set_input_delay {*}$register_clock -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# scan chains
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 500 $core_chains
set_input_delay {*}$core_clock -min 0 $core_chains
set_output_delay {*}$core_clock -max 500 $core_chain_ends
set_output_delay {*}$core_clock -min 0 $core_chain_ends
set_input_delay {*}$register_clock -max 500 [get_ports {scan_in[16]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_clock -max 500 [get_ports {scan_out[16]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[16]}]

# register port crossings
# the two clocks stay asynchronous in shift, and the only paths between them
# are the register port's synchronized and qualified crossings, so they keep
# the functional bound of one core period, 1000 ps unless the level sets
# CORE_PERIOD
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 1000
}
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
