source constraints/func.sdc

# a register that synthesis no longer has
set_false_path -hold -to [get_pins u_west_link.retired_word*/D]
