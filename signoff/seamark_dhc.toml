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

# Crossings between clk and reg_clk, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request", "u_reg_file.ack"]
modes = ["func"]
reason = "the register port's request and acknowledge levels, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_addr", "u_reg_if.hold_wdata", "u_reg_if.hold_we"]
modes = ["func"]
reason = "held from the request's rise until the acknowledge returns; the core uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
modes = ["func"]
reason = "held in core flops from the read until the next read; the register side loads it behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain"

# Scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n", "u_reg_if.request", "u_reg_file.ack", "u_reg_if.hold_addr", "u_reg_if.hold_wdata", "u_reg_if.hold_we", "u_reg_file.read_data"]
modes = ["shift"]
reason = "in scan test the raw reset pins replace the synchronizers' outputs and reach the flops and clock gates directly, and the tester drives clk and reg_clk from one source with the same edges"
