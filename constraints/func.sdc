# clocks
# the core period in ps is 1000 unless the level's flow and sign-off set
# CORE_PERIOD, as the speed grade does. the crossing and reset bounds below
# take the same value
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 1000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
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
# functional mode runs with both scan controls low, as the interface requires
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# resets
# each reset pin drives only the first of the three stages of its own
# reset_sync, and the logic of the domain takes its reset from the later
# stages. the zero input delay gives the timer a start for that one path
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$register_clock 0 [get_ports rst_reg_n]

# the pins are asynchronous to both clocks and the second stage absorbs a
# metastable first stage, so the path to the first stage has no hold check.
# it is bounded to one core period instead of being cut, to keep the pin's
# wire and buffers short
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# register port crossings
# the request crosses into clk_core through sync_cell. The held address,
# write flag and data are loaded at the clk_reg edge that raises the request
# and keep their value until a later request is taken, and clk_core copies
# them only once the synchronized request is seen, at least one core period
# later
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# the acknowledge and the core's reset state cross into clk_reg through
# sync_cell, and the read data is sampled only after the synchronized
# acknowledge, so a bound of one core period keeps the word settled
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
