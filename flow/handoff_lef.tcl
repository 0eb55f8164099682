# Abstract LEF of a routed revision

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

# Every layer that the block uses is closed over the whole outline, because
# the chip routes nothing across the block below TopMetal2
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
