# nets of the base layout at which ECO 1 cuts in, by the function that each
# carries, over the registers and memory pins of the released RTL, where
# send_low and send_high were over_low and over_high

# A rare signal can match a function by chance in few vectors, so many are
# drawn. The written-word marks are mostly clear, so that the readout end
# is seen, and the read pipeline is often idle.
vectors 8192
bias u_ring_accumulator.marks=0.003
bias scan_read|data_valid=0.25

over_low=reg("u_ring_accumulator.data_valid$_SDFF_PP0_") & greater(mux(reg("u_ring_accumulator.read_next[0]$_SDFFE_PP0P_"), pins("u_ring_accumulator.g_bank[0].u_sram.u_macro", "rd_out", 0, 15), pins("u_ring_accumulator.g_bank[1].u_sram.u_macro", "rd_out", 0, 15)), bus("u_core_registers.bin_threshold", 16))
over_high=reg("u_ring_accumulator.data_valid$_SDFF_PP0_") & greater(mux(reg("u_ring_accumulator.read_next[0]$_SDFFE_PP0P_"), pins("u_ring_accumulator.g_bank[0].u_sram.u_macro", "rd_out", 16, 31), pins("u_ring_accumulator.g_bank[1].u_sram.u_macro", "rd_out", 16, 31)), bus("u_core_registers.bin_threshold", 16))
readout_end=(reg("u_ring_accumulator.ended_events[0]$_SDFF_PP0_") | reg("u_ring_accumulator.ended_events[1]$_SDFF_PP0_")) & ~mux(reg("u_ring_accumulator.read_next[0]$_SDFFE_PP0P_"), [any_of(bus("u_ring_accumulator.marks", 512)[0:256])], [any_of(bus("u_ring_accumulator.marks", 512)[256:512])])[0] & ~reg("u_ring_accumulator.scan_read$_SDFF_PP0_") & ~reg("u_ring_accumulator.data_valid$_SDFF_PP0_") & ~(reg("u_ring_accumulator.fifo_count[2]$_SDFF_PP0_") & ~reg("u_ring_accumulator.fifo_count[1]$_SDFF_PP0_") & ~reg("u_ring_accumulator.fifo_count[0]$_SDFF_PP0_"))
push_first=(reg("u_ring_accumulator.data_valid$_SDFF_PP0_") & greater(mux(reg("u_ring_accumulator.read_next[0]$_SDFFE_PP0P_"), pins("u_ring_accumulator.g_bank[0].u_sram.u_macro", "rd_out", 0, 15), pins("u_ring_accumulator.g_bank[1].u_sram.u_macro", "rd_out", 0, 15)), bus("u_core_registers.bin_threshold", 16))) | (reg("u_ring_accumulator.data_valid$_SDFF_PP0_") & greater(mux(reg("u_ring_accumulator.read_next[0]$_SDFFE_PP0P_"), pins("u_ring_accumulator.g_bank[0].u_sram.u_macro", "rd_out", 16, 31), pins("u_ring_accumulator.g_bank[1].u_sram.u_macro", "rd_out", 16, 31)), bus("u_core_registers.bin_threshold", 16))) | ((reg("u_ring_accumulator.ended_events[0]$_SDFF_PP0_") | reg("u_ring_accumulator.ended_events[1]$_SDFF_PP0_")) & ~mux(reg("u_ring_accumulator.read_next[0]$_SDFFE_PP0P_"), [any_of(bus("u_ring_accumulator.marks", 512)[0:256])], [any_of(bus("u_ring_accumulator.marks", 512)[256:512])])[0] & ~reg("u_ring_accumulator.scan_read$_SDFF_PP0_") & ~reg("u_ring_accumulator.data_valid$_SDFF_PP0_") & ~(reg("u_ring_accumulator.fifo_count[2]$_SDFF_PP0_") & ~reg("u_ring_accumulator.fifo_count[1]$_SDFF_PP0_") & ~reg("u_ring_accumulator.fifo_count[0]$_SDFF_PP0_")))
push_second=(reg("u_ring_accumulator.data_valid$_SDFF_PP0_") & greater(mux(reg("u_ring_accumulator.read_next[0]$_SDFFE_PP0P_"), pins("u_ring_accumulator.g_bank[0].u_sram.u_macro", "rd_out", 0, 15), pins("u_ring_accumulator.g_bank[1].u_sram.u_macro", "rd_out", 0, 15)), bus("u_core_registers.bin_threshold", 16))) & (reg("u_ring_accumulator.data_valid$_SDFF_PP0_") & greater(mux(reg("u_ring_accumulator.read_next[0]$_SDFFE_PP0P_"), pins("u_ring_accumulator.g_bank[0].u_sram.u_macro", "rd_out", 16, 31), pins("u_ring_accumulator.g_bank[1].u_sram.u_macro", "rd_out", 16, 31)), bus("u_core_registers.bin_threshold", 16)))
reset=reg("u_core_reset_sync.reset_stage$_DFF_P_")
