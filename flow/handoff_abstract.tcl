set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/final.odb

# The M7 straps are the supply pins, so they come out as the VDD and VSS
# pins of the abstract. The slices abut and the grid takes its share of M5
# to M7, so nothing of the chip is routed across the block, and every layer
# that the block uses is closed over the whole outline.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/$::env(DESIGN).lef
