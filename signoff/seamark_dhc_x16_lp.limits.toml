# Low-power base-layer revision of the 512x16 derivative: the memory test
# revision's function in the derivative's die, with its pins and wide-bus
# budgets, drawing at most 25.0 mW on the sustained workload with every
# SRAM access counted.

include = "signoff/seamark_dhc_x16.limits.toml"

# The power check takes an SRAM's access energy from the duties of MEN, WEN
# and REN as if they were independent. The channel's power is therefore
# judged as the check's power without the SRAMs, plus the SRAMs' power with
# every access counted by the testbench on the same workload run, printed as
# 'FIGURE sram_mw'.
[[goal]]
figure = "power_counted_mw"
value = "power_mw - macro_power_mw + bench_sram_mw"
max = 25.0
