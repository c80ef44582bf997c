# laypnr's hold repair also pads ends that already meet the margin, which
# after routing put 1,332 buffers on 18 ends. Only ends that miss it are
# mended.
lappend hold_repair_options -hold_missed_only
