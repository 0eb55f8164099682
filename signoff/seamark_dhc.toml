include = "signoff/seamark_dhc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/seamark_dhc.v"
def = "build/final/seamark_dhc.def"
gds = "build/final/seamark_dhc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement; functional comparisons hold scan_en and test_mode at 0"

# Scan ports in functional mode: scan_en is held at 0 there, so their paths
# are functional only through the chain ends; they get the wide buses' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20
