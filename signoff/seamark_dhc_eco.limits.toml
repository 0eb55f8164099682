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

# Against the base's routed layout
# Every pin shape but the returning bus's is held, which holds their edge
# and order too. pin_order is left out, because it would count def_valid,
# whose pin stays but whose west neighbour is now rst_n.
[frozen]
start = "build/final/seamark_dhc.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
except = ["dfr_valid", "dfr_ready", "dfr_data*"]
reason = "the hub's new floorplan moves the returning difference bus to the east end of the south edge in reversed bit order; every other pin, the clock tree and the outline stay"

[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1500
