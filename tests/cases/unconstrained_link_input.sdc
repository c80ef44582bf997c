source constraints/func.sdc

# a link-input bit that the halo reads loses its input budget
unset_input_delay -clock clk_core [get_ports {west_in_data[4]}]
