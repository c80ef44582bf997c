# The bin memory's read data reaches the over-threshold inputs late in the
# cycle, and the readout end comes after the search of the written-word
# marks. The other inputs come from registers, the limit from the register
# block at the far side of the core, so they are given half the cycle. The
# new logic is built with the least of it behind the late inputs.
create_clock -name clk_core -period 1000
set_input_delay 500 -clock clk_core [get_ports {count_n* limit* truncated_n write_pointer_n* reset}]
set_input_delay 800 -clock clk_core [get_ports {over_low over_high readout_end end_bit_before*}]
set_output_delay 100 -clock clk_core [all_outputs]
