# Second stepping: the returning bus moves east, and the wide buses get 4.2 ns

kind = "block"
kit = "ihp-sg13g2"

[[timing.port]]
name = ["pix_*", "dfo_*", "dfr_*", "def_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1500
