# Derivative with 512x16 memories: the compact derivative's function at
# 120 MHz with the second stepping's pins and wide-bus budgets, its eight
# banks in two-port 512x16 SRAMs, in a die a third smaller than the base's,
# drawing at most 25.0 mW.

kind = "block"
kit = "ihp-sg13g2"
cells = 48600

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["pix_*", "dfo_*", "dfr_*", "def_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_rdata*", "reg_ack"]
modes = ["func", "shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 3500

[[goal]]
figure = "bench_defect_latency_cycles"
max = 5

[[goal]]
figure = "bench_threshold_pass_cycles"
max = 1500

[[goal]]
figure = "die_area_um2"
max = 2450000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.7
max = 1.9

[[goal]]
figure = "power_mw"
max = 25.0
