# Third revision: the second stepping's returning bus east and 4.2 ns on the wide buses

kind = "block"
kit = "ihp-sg13g2"

[[timing.port]]
name = ["pix_*", "dfo_*", "dfr_*", "def_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20
