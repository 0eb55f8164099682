# Compact derivative: the speed grade's RTL with its own REVISION code,
# laid out anew from synthesis at 8.333 ns in a die a fifth smaller than the
# base's, with the second stepping's pins and constraints and spare cells
include = "signoff/seamark_dhc_compact.limits.toml"
name = "seamark_dhc_compact"
design = "compact/design.json"

# The derivative's own synthesis of its RTL, and its layout
[files]
synth = "build/compact/synth/seamark_dhc.v"
def = "build/compact/level/seamark_dhc_compact.def"
gds = "build/compact/level/seamark_dhc_compact.gds"

# Modes: the second stepping's constraints, clk at 8.333 ns with 4.2 ns
# budgets on the wide buses
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# A new die: no [frozen] table, since nothing is held against another layout
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement; functional comparisons hold scan_en and test_mode at 0"

# Scan ports in functional mode: scan_en is held at 0 there, so their paths
# are functional only through the chain ends; they keep the base's 3.3 ns budget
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
reason = "held in core flops without reset from the read until the next read, which only the register side's next request can start; the acknowledge rises three edges after the read, only if the core ran throughout, and the register side loads the data behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain; the core side of the register handshake takes neither, and sees the core reset through a two-stage synchronizer"

# Scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n", "u_reg_if.request", "u_reg_file.ack", "u_reg_if.hold_addr", "u_reg_if.hold_wdata", "u_reg_if.hold_we", "u_reg_file.read_data"]
modes = ["shift"]
reason = "in scan test the raw reset pins replace the synchronizers' outputs and reach the flops and clock gates directly, and the tester drives clk and reg_clk from one source with the same edges"

# Power and static drop
# The chip's TopMetal2 straps feed the block's TopMetal1 straps where they
# cross, at four rows 360 um apart; the drop inside the block is judged from
# those points alone, not along the whole length of each strap.
[power]
sources.VDD = [
  ["TopMetal1", 70.08, 180.0], ["TopMetal1", 170.08, 180.0], ["TopMetal1", 270.08, 180.0], ["TopMetal1", 370.08, 180.0],
  ["TopMetal1", 470.08, 180.0], ["TopMetal1", 570.08, 180.0], ["TopMetal1", 670.08, 180.0], ["TopMetal1", 770.08, 180.0],
  ["TopMetal1", 870.08, 180.0], ["TopMetal1", 970.08, 180.0], ["TopMetal1", 1070.08, 180.0], ["TopMetal1", 1170.08, 180.0],
  ["TopMetal1", 1270.08, 180.0], ["TopMetal1", 1370.08, 180.0], ["TopMetal1", 1470.08, 180.0], ["TopMetal1", 1570.08, 180.0],
  ["TopMetal1", 1670.08, 180.0], ["TopMetal1", 1770.08, 180.0], ["TopMetal1", 1870.08, 180.0], ["TopMetal1", 1970.08, 180.0],
  ["TopMetal1", 2070.08, 180.0], ["TopMetal1", 2170.08, 180.0], ["TopMetal1", 2270.08, 180.0], ["TopMetal1", 70.08, 540.0],
  ["TopMetal1", 170.08, 540.0], ["TopMetal1", 270.08, 540.0], ["TopMetal1", 370.08, 540.0], ["TopMetal1", 470.08, 540.0],
  ["TopMetal1", 570.08, 540.0], ["TopMetal1", 670.08, 540.0], ["TopMetal1", 770.08, 540.0], ["TopMetal1", 870.08, 540.0],
  ["TopMetal1", 970.08, 540.0], ["TopMetal1", 1070.08, 540.0], ["TopMetal1", 1170.08, 540.0], ["TopMetal1", 1270.08, 540.0],
  ["TopMetal1", 1370.08, 540.0], ["TopMetal1", 1470.08, 540.0], ["TopMetal1", 1570.08, 540.0], ["TopMetal1", 1670.08, 540.0],
  ["TopMetal1", 1770.08, 540.0], ["TopMetal1", 1870.08, 540.0], ["TopMetal1", 1970.08, 540.0], ["TopMetal1", 2070.08, 540.0],
  ["TopMetal1", 2170.08, 540.0], ["TopMetal1", 2270.08, 540.0], ["TopMetal1", 70.08, 900.0], ["TopMetal1", 170.08, 900.0],
  ["TopMetal1", 270.08, 900.0], ["TopMetal1", 370.08, 900.0], ["TopMetal1", 470.08, 900.0], ["TopMetal1", 570.08, 900.0],
  ["TopMetal1", 670.08, 900.0], ["TopMetal1", 770.08, 900.0], ["TopMetal1", 870.08, 900.0], ["TopMetal1", 970.08, 900.0],
  ["TopMetal1", 1070.08, 900.0], ["TopMetal1", 1170.08, 900.0], ["TopMetal1", 1270.08, 900.0], ["TopMetal1", 1370.08, 900.0],
  ["TopMetal1", 1470.08, 900.0], ["TopMetal1", 1570.08, 900.0], ["TopMetal1", 1670.08, 900.0], ["TopMetal1", 1770.08, 900.0],
  ["TopMetal1", 1870.08, 900.0], ["TopMetal1", 1970.08, 900.0], ["TopMetal1", 2070.08, 900.0], ["TopMetal1", 2170.08, 900.0],
  ["TopMetal1", 2270.08, 900.0], ["TopMetal1", 70.08, 1260.0], ["TopMetal1", 170.08, 1260.0], ["TopMetal1", 270.08, 1260.0],
  ["TopMetal1", 370.08, 1260.0], ["TopMetal1", 470.08, 1260.0], ["TopMetal1", 570.08, 1260.0], ["TopMetal1", 670.08, 1260.0],
  ["TopMetal1", 770.08, 1260.0], ["TopMetal1", 870.08, 1260.0], ["TopMetal1", 970.08, 1260.0], ["TopMetal1", 1070.08, 1260.0],
  ["TopMetal1", 1170.08, 1260.0], ["TopMetal1", 1270.08, 1260.0], ["TopMetal1", 1370.08, 1260.0], ["TopMetal1", 1470.08, 1260.0],
  ["TopMetal1", 1570.08, 1260.0], ["TopMetal1", 1670.08, 1260.0], ["TopMetal1", 1770.08, 1260.0], ["TopMetal1", 1870.08, 1260.0],
  ["TopMetal1", 1970.08, 1260.0], ["TopMetal1", 2070.08, 1260.0], ["TopMetal1", 2170.08, 1260.0], ["TopMetal1", 2270.08, 1260.0],
]
sources.VSS = [
  ["TopMetal1", 20.08, 180.0], ["TopMetal1", 120.08, 180.0], ["TopMetal1", 220.08, 180.0], ["TopMetal1", 320.08, 180.0],
  ["TopMetal1", 420.08, 180.0], ["TopMetal1", 520.08, 180.0], ["TopMetal1", 620.08, 180.0], ["TopMetal1", 720.08, 180.0],
  ["TopMetal1", 820.08, 180.0], ["TopMetal1", 920.08, 180.0], ["TopMetal1", 1020.08, 180.0], ["TopMetal1", 1120.08, 180.0],
  ["TopMetal1", 1220.08, 180.0], ["TopMetal1", 1320.08, 180.0], ["TopMetal1", 1420.08, 180.0], ["TopMetal1", 1520.08, 180.0],
  ["TopMetal1", 1620.08, 180.0], ["TopMetal1", 1720.08, 180.0], ["TopMetal1", 1820.08, 180.0], ["TopMetal1", 1920.08, 180.0],
  ["TopMetal1", 2020.08, 180.0], ["TopMetal1", 2120.08, 180.0], ["TopMetal1", 2220.08, 180.0], ["TopMetal1", 20.08, 540.0],
  ["TopMetal1", 120.08, 540.0], ["TopMetal1", 220.08, 540.0], ["TopMetal1", 320.08, 540.0], ["TopMetal1", 420.08, 540.0],
  ["TopMetal1", 520.08, 540.0], ["TopMetal1", 620.08, 540.0], ["TopMetal1", 720.08, 540.0], ["TopMetal1", 820.08, 540.0],
  ["TopMetal1", 920.08, 540.0], ["TopMetal1", 1020.08, 540.0], ["TopMetal1", 1120.08, 540.0], ["TopMetal1", 1220.08, 540.0],
  ["TopMetal1", 1320.08, 540.0], ["TopMetal1", 1420.08, 540.0], ["TopMetal1", 1520.08, 540.0], ["TopMetal1", 1620.08, 540.0],
  ["TopMetal1", 1720.08, 540.0], ["TopMetal1", 1820.08, 540.0], ["TopMetal1", 1920.08, 540.0], ["TopMetal1", 2020.08, 540.0],
  ["TopMetal1", 2120.08, 540.0], ["TopMetal1", 2220.08, 540.0], ["TopMetal1", 20.08, 900.0], ["TopMetal1", 120.08, 900.0],
  ["TopMetal1", 220.08, 900.0], ["TopMetal1", 320.08, 900.0], ["TopMetal1", 420.08, 900.0], ["TopMetal1", 520.08, 900.0],
  ["TopMetal1", 620.08, 900.0], ["TopMetal1", 720.08, 900.0], ["TopMetal1", 820.08, 900.0], ["TopMetal1", 920.08, 900.0],
  ["TopMetal1", 1020.08, 900.0], ["TopMetal1", 1120.08, 900.0], ["TopMetal1", 1220.08, 900.0], ["TopMetal1", 1320.08, 900.0],
  ["TopMetal1", 1420.08, 900.0], ["TopMetal1", 1520.08, 900.0], ["TopMetal1", 1620.08, 900.0], ["TopMetal1", 1720.08, 900.0],
  ["TopMetal1", 1820.08, 900.0], ["TopMetal1", 1920.08, 900.0], ["TopMetal1", 2020.08, 900.0], ["TopMetal1", 2120.08, 900.0],
  ["TopMetal1", 2220.08, 900.0], ["TopMetal1", 20.08, 1260.0], ["TopMetal1", 120.08, 1260.0], ["TopMetal1", 220.08, 1260.0],
  ["TopMetal1", 320.08, 1260.0], ["TopMetal1", 420.08, 1260.0], ["TopMetal1", 520.08, 1260.0], ["TopMetal1", 620.08, 1260.0],
  ["TopMetal1", 720.08, 1260.0], ["TopMetal1", 820.08, 1260.0], ["TopMetal1", 920.08, 1260.0], ["TopMetal1", 1020.08, 1260.0],
  ["TopMetal1", 1120.08, 1260.0], ["TopMetal1", 1220.08, 1260.0], ["TopMetal1", 1320.08, 1260.0], ["TopMetal1", 1420.08, 1260.0],
  ["TopMetal1", 1520.08, 1260.0], ["TopMetal1", 1620.08, 1260.0], ["TopMetal1", 1720.08, 1260.0], ["TopMetal1", 1820.08, 1260.0],
  ["TopMetal1", 1920.08, 1260.0], ["TopMetal1", 2020.08, 1260.0], ["TopMetal1", 2120.08, 1260.0], ["TopMetal1", 2220.08, 1260.0],
]

# Outline: the die and its aspect are goals of the locked limits; the core
# and utilization are the specification's plan, reported by the project's
# floorplan check
