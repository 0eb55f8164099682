# The ECO's own limits come first, because the first port entry that matches binds
include = ["signoff/seamark_dhc_eco.limits.toml", "signoff/seamark_dhc.limits.toml"]
name = "seamark_dhc_eco"
design = "eco/design.json"

# The RTL is the base's, so the synthesized netlist is too
[files]
synth = "build/synth/seamark_dhc.v"
def = "build/eco/final/seamark_dhc_eco.def"
gds = "build/eco/final/seamark_dhc_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# Against the base's routed layout
# Every pin shape but the returning bus's is held, which holds their edge
# and order too. pin_order is left out, because it would count def_valid,
# whose pin stays but whose west neighbour is now rst_n.
[frozen]
start = "build/final/seamark_dhc.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
except = ["dfr_valid", "dfr_ready", "dfr_data*"]
reason = "the hub's new floorplan moves the returning difference bus to the east end of the south edge in reversed bit order; every other pin, the clock tree and the outline stay"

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
reason = "held in core flops from the read until the next read; the register side loads it behind the synchronized acknowledge. A core reset alone that ends while the register side completes a read makes the core read again, and the data can change as they are loaded (design review, known weaknesses)"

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

# Power and static drop
# The chip's TopMetal2 straps feed the block's TopMetal1 straps where they
# cross, at four rows 360 um apart; the drop inside the block is judged from
# those points alone, not along the whole length of each strap.
[power]
sources.VDD = [
  ["TopMetal1", 114.08, 180.0], ["TopMetal1", 214.08, 180.0], ["TopMetal1", 314.08, 180.0], ["TopMetal1", 414.08, 180.0],
  ["TopMetal1", 514.08, 180.0], ["TopMetal1", 614.08, 180.0], ["TopMetal1", 714.08, 180.0], ["TopMetal1", 814.08, 180.0],
  ["TopMetal1", 914.08, 180.0], ["TopMetal1", 1014.08, 180.0], ["TopMetal1", 1114.08, 180.0], ["TopMetal1", 1214.08, 180.0],
  ["TopMetal1", 1314.08, 180.0], ["TopMetal1", 1414.08, 180.0], ["TopMetal1", 1514.08, 180.0], ["TopMetal1", 1614.08, 180.0],
  ["TopMetal1", 1714.08, 180.0], ["TopMetal1", 1814.08, 180.0], ["TopMetal1", 1914.08, 180.0], ["TopMetal1", 2014.08, 180.0],
  ["TopMetal1", 2114.08, 180.0], ["TopMetal1", 2214.08, 180.0], ["TopMetal1", 2314.08, 180.0], ["TopMetal1", 2414.08, 180.0],
  ["TopMetal1", 2514.08, 180.0], ["TopMetal1", 114.08, 540.0], ["TopMetal1", 214.08, 540.0], ["TopMetal1", 314.08, 540.0],
  ["TopMetal1", 414.08, 540.0], ["TopMetal1", 514.08, 540.0], ["TopMetal1", 614.08, 540.0], ["TopMetal1", 714.08, 540.0],
  ["TopMetal1", 814.08, 540.0], ["TopMetal1", 914.08, 540.0], ["TopMetal1", 1014.08, 540.0], ["TopMetal1", 1114.08, 540.0],
  ["TopMetal1", 1214.08, 540.0], ["TopMetal1", 1314.08, 540.0], ["TopMetal1", 1414.08, 540.0], ["TopMetal1", 1514.08, 540.0],
  ["TopMetal1", 1614.08, 540.0], ["TopMetal1", 1714.08, 540.0], ["TopMetal1", 1814.08, 540.0], ["TopMetal1", 1914.08, 540.0],
  ["TopMetal1", 2014.08, 540.0], ["TopMetal1", 2114.08, 540.0], ["TopMetal1", 2214.08, 540.0], ["TopMetal1", 2314.08, 540.0],
  ["TopMetal1", 2414.08, 540.0], ["TopMetal1", 2514.08, 540.0], ["TopMetal1", 114.08, 900.0], ["TopMetal1", 214.08, 900.0],
  ["TopMetal1", 314.08, 900.0], ["TopMetal1", 414.08, 900.0], ["TopMetal1", 514.08, 900.0], ["TopMetal1", 614.08, 900.0],
  ["TopMetal1", 714.08, 900.0], ["TopMetal1", 814.08, 900.0], ["TopMetal1", 914.08, 900.0], ["TopMetal1", 1014.08, 900.0],
  ["TopMetal1", 1114.08, 900.0], ["TopMetal1", 1214.08, 900.0], ["TopMetal1", 1314.08, 900.0], ["TopMetal1", 1414.08, 900.0],
  ["TopMetal1", 1514.08, 900.0], ["TopMetal1", 1614.08, 900.0], ["TopMetal1", 1714.08, 900.0], ["TopMetal1", 1814.08, 900.0],
  ["TopMetal1", 1914.08, 900.0], ["TopMetal1", 2014.08, 900.0], ["TopMetal1", 2114.08, 900.0], ["TopMetal1", 2214.08, 900.0],
  ["TopMetal1", 2314.08, 900.0], ["TopMetal1", 2414.08, 900.0], ["TopMetal1", 2514.08, 900.0], ["TopMetal1", 114.08, 1260.0],
  ["TopMetal1", 214.08, 1260.0], ["TopMetal1", 314.08, 1260.0], ["TopMetal1", 414.08, 1260.0], ["TopMetal1", 514.08, 1260.0],
  ["TopMetal1", 614.08, 1260.0], ["TopMetal1", 714.08, 1260.0], ["TopMetal1", 814.08, 1260.0], ["TopMetal1", 914.08, 1260.0],
  ["TopMetal1", 1014.08, 1260.0], ["TopMetal1", 1114.08, 1260.0], ["TopMetal1", 1214.08, 1260.0], ["TopMetal1", 1314.08, 1260.0],
  ["TopMetal1", 1414.08, 1260.0], ["TopMetal1", 1514.08, 1260.0], ["TopMetal1", 1614.08, 1260.0], ["TopMetal1", 1714.08, 1260.0],
  ["TopMetal1", 1814.08, 1260.0], ["TopMetal1", 1914.08, 1260.0], ["TopMetal1", 2014.08, 1260.0], ["TopMetal1", 2114.08, 1260.0],
  ["TopMetal1", 2214.08, 1260.0], ["TopMetal1", 2314.08, 1260.0], ["TopMetal1", 2414.08, 1260.0], ["TopMetal1", 2514.08, 1260.0],
]
sources.VSS = [
  ["TopMetal1", 64.08, 180.0], ["TopMetal1", 164.08, 180.0], ["TopMetal1", 264.08, 180.0], ["TopMetal1", 364.08, 180.0],
  ["TopMetal1", 464.08, 180.0], ["TopMetal1", 564.08, 180.0], ["TopMetal1", 664.08, 180.0], ["TopMetal1", 764.08, 180.0],
  ["TopMetal1", 864.08, 180.0], ["TopMetal1", 964.08, 180.0], ["TopMetal1", 1064.08, 180.0], ["TopMetal1", 1164.08, 180.0],
  ["TopMetal1", 1264.08, 180.0], ["TopMetal1", 1364.08, 180.0], ["TopMetal1", 1464.08, 180.0], ["TopMetal1", 1564.08, 180.0],
  ["TopMetal1", 1664.08, 180.0], ["TopMetal1", 1764.08, 180.0], ["TopMetal1", 1864.08, 180.0], ["TopMetal1", 1964.08, 180.0],
  ["TopMetal1", 2064.08, 180.0], ["TopMetal1", 2164.08, 180.0], ["TopMetal1", 2264.08, 180.0], ["TopMetal1", 2364.08, 180.0],
  ["TopMetal1", 2464.08, 180.0], ["TopMetal1", 2564.08, 180.0], ["TopMetal1", 64.08, 540.0], ["TopMetal1", 164.08, 540.0],
  ["TopMetal1", 264.08, 540.0], ["TopMetal1", 364.08, 540.0], ["TopMetal1", 464.08, 540.0], ["TopMetal1", 564.08, 540.0],
  ["TopMetal1", 664.08, 540.0], ["TopMetal1", 764.08, 540.0], ["TopMetal1", 864.08, 540.0], ["TopMetal1", 964.08, 540.0],
  ["TopMetal1", 1064.08, 540.0], ["TopMetal1", 1164.08, 540.0], ["TopMetal1", 1264.08, 540.0], ["TopMetal1", 1364.08, 540.0],
  ["TopMetal1", 1464.08, 540.0], ["TopMetal1", 1564.08, 540.0], ["TopMetal1", 1664.08, 540.0], ["TopMetal1", 1764.08, 540.0],
  ["TopMetal1", 1864.08, 540.0], ["TopMetal1", 1964.08, 540.0], ["TopMetal1", 2064.08, 540.0], ["TopMetal1", 2164.08, 540.0],
  ["TopMetal1", 2264.08, 540.0], ["TopMetal1", 2364.08, 540.0], ["TopMetal1", 2464.08, 540.0], ["TopMetal1", 2564.08, 540.0],
  ["TopMetal1", 64.08, 900.0], ["TopMetal1", 164.08, 900.0], ["TopMetal1", 264.08, 900.0], ["TopMetal1", 364.08, 900.0],
  ["TopMetal1", 464.08, 900.0], ["TopMetal1", 564.08, 900.0], ["TopMetal1", 664.08, 900.0], ["TopMetal1", 764.08, 900.0],
  ["TopMetal1", 864.08, 900.0], ["TopMetal1", 964.08, 900.0], ["TopMetal1", 1064.08, 900.0], ["TopMetal1", 1164.08, 900.0],
  ["TopMetal1", 1264.08, 900.0], ["TopMetal1", 1364.08, 900.0], ["TopMetal1", 1464.08, 900.0], ["TopMetal1", 1564.08, 900.0],
  ["TopMetal1", 1664.08, 900.0], ["TopMetal1", 1764.08, 900.0], ["TopMetal1", 1864.08, 900.0], ["TopMetal1", 1964.08, 900.0],
  ["TopMetal1", 2064.08, 900.0], ["TopMetal1", 2164.08, 900.0], ["TopMetal1", 2264.08, 900.0], ["TopMetal1", 2364.08, 900.0],
  ["TopMetal1", 2464.08, 900.0], ["TopMetal1", 2564.08, 900.0], ["TopMetal1", 64.08, 1260.0], ["TopMetal1", 164.08, 1260.0],
  ["TopMetal1", 264.08, 1260.0], ["TopMetal1", 364.08, 1260.0], ["TopMetal1", 464.08, 1260.0], ["TopMetal1", 564.08, 1260.0],
  ["TopMetal1", 664.08, 1260.0], ["TopMetal1", 764.08, 1260.0], ["TopMetal1", 864.08, 1260.0], ["TopMetal1", 964.08, 1260.0],
  ["TopMetal1", 1064.08, 1260.0], ["TopMetal1", 1164.08, 1260.0], ["TopMetal1", 1264.08, 1260.0], ["TopMetal1", 1364.08, 1260.0],
  ["TopMetal1", 1464.08, 1260.0], ["TopMetal1", 1564.08, 1260.0], ["TopMetal1", 1664.08, 1260.0], ["TopMetal1", 1764.08, 1260.0],
  ["TopMetal1", 1864.08, 1260.0], ["TopMetal1", 1964.08, 1260.0], ["TopMetal1", 2064.08, 1260.0], ["TopMetal1", 2164.08, 1260.0],
  ["TopMetal1", 2264.08, 1260.0], ["TopMetal1", 2364.08, 1260.0], ["TopMetal1", 2464.08, 1260.0], ["TopMetal1", 2564.08, 1260.0],
]

# Outline, fixed at RTL freeze from the first routed area: 53% utilization
# at 1.8:1 gives a core of 2,561.28 x 1,421.28 um
[[goal]]
figure = "core_area_um2"
max = 3640300

[[goal]]
figure = "utilisation_pct"
min = 52.0
max = 54.0
