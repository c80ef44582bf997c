source constraints/func.sdc

# the trigger valid loses its output budget
unset_output_delay -clock clk_core [get_ports trig_valid]
