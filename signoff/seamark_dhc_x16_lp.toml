# Power recovery revision of the 512x16 derivative: the memory test
# revision's function with a write-back vote cache in each bank and more
# clock gating, laid out anew from synthesis in the derivative's die with
# its pins and outline
include = "signoff/seamark_dhc_x16_lp.limits.toml"
name = "seamark_dhc_x16_lp"
design = "x16/lp/design.json"

# The revision's own synthesis of its RTL, and its layout
[files]
synth = "build/x16lp/synth/seamark_dhc.v"
def = "build/x16lp/level/seamark_dhc_x16_lp.def"
gds = "build/x16lp/level/seamark_dhc_x16_lp.gds"

# Modes: the second stepping's constraints, clk at 8.333 ns with 4.2 ns
# budgets on the wide buses
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# Laid out anew, but the chip takes it in the derivative's place: its
# ports, pin shapes, pin order and outline are held to the derivative's
# routed layout
[frozen]
start = "build/x16/level/seamark_dhc_x16.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the third base-layer revision of the 512x16 derivative's die keeps every pin and the outline, so that the chip's top level takes it unchanged"

# The testbench's model of the SRAM: the memory test's fault model around
# the bench's own core, which behaves as the kit's behavioural core and
# reports each port's accesses and pin activity to the bench for its pass
# reads and its SRAM power figure. The kit's core is left out, so that no
# second module of that name can stand in.
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/mbist/dhc_fault_pkg.sv", "tb/lp/dhc_sram_log_pkg.sv", "tb/mbist/dhc_fault_sram.sv", "tb/lp/dhc_sram_core.sv"]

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
# cross, at three rows 360 um apart; the drop inside the block is judged from
# those points alone, not along the whole length of each strap.
[power]
sources.VDD = [
  ["TopMetal1", 86.08, 180.0], ["TopMetal1", 186.08, 180.0], ["TopMetal1", 286.08, 180.0], ["TopMetal1", 386.08, 180.0],
  ["TopMetal1", 486.08, 180.0], ["TopMetal1", 586.08, 180.0], ["TopMetal1", 686.08, 180.0], ["TopMetal1", 786.08, 180.0],
  ["TopMetal1", 886.08, 180.0], ["TopMetal1", 986.08, 180.0], ["TopMetal1", 1086.08, 180.0], ["TopMetal1", 1186.08, 180.0],
  ["TopMetal1", 1286.08, 180.0], ["TopMetal1", 1386.08, 180.0], ["TopMetal1", 1486.08, 180.0], ["TopMetal1", 1586.08, 180.0],
  ["TopMetal1", 1686.08, 180.0], ["TopMetal1", 1786.08, 180.0], ["TopMetal1", 1886.08, 180.0], ["TopMetal1", 86.08, 540.0],
  ["TopMetal1", 186.08, 540.0], ["TopMetal1", 286.08, 540.0], ["TopMetal1", 386.08, 540.0], ["TopMetal1", 486.08, 540.0],
  ["TopMetal1", 586.08, 540.0], ["TopMetal1", 686.08, 540.0], ["TopMetal1", 786.08, 540.0], ["TopMetal1", 886.08, 540.0],
  ["TopMetal1", 986.08, 540.0], ["TopMetal1", 1086.08, 540.0], ["TopMetal1", 1186.08, 540.0], ["TopMetal1", 1286.08, 540.0],
  ["TopMetal1", 1386.08, 540.0], ["TopMetal1", 1486.08, 540.0], ["TopMetal1", 1586.08, 540.0], ["TopMetal1", 1686.08, 540.0],
  ["TopMetal1", 1786.08, 540.0], ["TopMetal1", 1886.08, 540.0], ["TopMetal1", 86.08, 900.0], ["TopMetal1", 186.08, 900.0],
  ["TopMetal1", 286.08, 900.0], ["TopMetal1", 386.08, 900.0], ["TopMetal1", 486.08, 900.0], ["TopMetal1", 586.08, 900.0],
  ["TopMetal1", 686.08, 900.0], ["TopMetal1", 786.08, 900.0], ["TopMetal1", 886.08, 900.0], ["TopMetal1", 986.08, 900.0],
  ["TopMetal1", 1086.08, 900.0], ["TopMetal1", 1186.08, 900.0], ["TopMetal1", 1286.08, 900.0], ["TopMetal1", 1386.08, 900.0],
  ["TopMetal1", 1486.08, 900.0], ["TopMetal1", 1586.08, 900.0], ["TopMetal1", 1686.08, 900.0], ["TopMetal1", 1786.08, 900.0],
  ["TopMetal1", 1886.08, 900.0],
]
sources.VSS = [
  ["TopMetal1", 36.08, 180.0], ["TopMetal1", 136.08, 180.0], ["TopMetal1", 236.08, 180.0], ["TopMetal1", 336.08, 180.0],
  ["TopMetal1", 436.08, 180.0], ["TopMetal1", 536.08, 180.0], ["TopMetal1", 636.08, 180.0], ["TopMetal1", 736.08, 180.0],
  ["TopMetal1", 836.08, 180.0], ["TopMetal1", 936.08, 180.0], ["TopMetal1", 1036.08, 180.0], ["TopMetal1", 1136.08, 180.0],
  ["TopMetal1", 1236.08, 180.0], ["TopMetal1", 1336.08, 180.0], ["TopMetal1", 1436.08, 180.0], ["TopMetal1", 1536.08, 180.0],
  ["TopMetal1", 1636.08, 180.0], ["TopMetal1", 1736.08, 180.0], ["TopMetal1", 1836.08, 180.0], ["TopMetal1", 1936.08, 180.0],
  ["TopMetal1", 36.08, 540.0], ["TopMetal1", 136.08, 540.0], ["TopMetal1", 236.08, 540.0], ["TopMetal1", 336.08, 540.0],
  ["TopMetal1", 436.08, 540.0], ["TopMetal1", 536.08, 540.0], ["TopMetal1", 636.08, 540.0], ["TopMetal1", 736.08, 540.0],
  ["TopMetal1", 836.08, 540.0], ["TopMetal1", 936.08, 540.0], ["TopMetal1", 1036.08, 540.0], ["TopMetal1", 1136.08, 540.0],
  ["TopMetal1", 1236.08, 540.0], ["TopMetal1", 1336.08, 540.0], ["TopMetal1", 1436.08, 540.0], ["TopMetal1", 1536.08, 540.0],
  ["TopMetal1", 1636.08, 540.0], ["TopMetal1", 1736.08, 540.0], ["TopMetal1", 1836.08, 540.0], ["TopMetal1", 1936.08, 540.0],
  ["TopMetal1", 36.08, 900.0], ["TopMetal1", 136.08, 900.0], ["TopMetal1", 236.08, 900.0], ["TopMetal1", 336.08, 900.0],
  ["TopMetal1", 436.08, 900.0], ["TopMetal1", 536.08, 900.0], ["TopMetal1", 636.08, 900.0], ["TopMetal1", 736.08, 900.0],
  ["TopMetal1", 836.08, 900.0], ["TopMetal1", 936.08, 900.0], ["TopMetal1", 1036.08, 900.0], ["TopMetal1", 1136.08, 900.0],
  ["TopMetal1", 1236.08, 900.0], ["TopMetal1", 1336.08, 900.0], ["TopMetal1", 1436.08, 900.0], ["TopMetal1", 1536.08, 900.0],
  ["TopMetal1", 1636.08, 900.0], ["TopMetal1", 1736.08, 900.0], ["TopMetal1", 1836.08, 900.0], ["TopMetal1", 1936.08, 900.0],
]

# Outline: the die and its aspect are goals of the locked limits; the core
# and utilization are the specification's plan, reported by the project's
# floorplan check
