# Seamark-DHC

Seamark-DHC is one channel of a wafer-inspection chip's die-to-die defect
classifier. It takes four pixels a beat from the stream hub, sends their
difference image to frame memory, builds a histogram of differences for each
segment and gray bin over a tile of 4,096 beats in eight 512x32 two-port
SRAMs, turns each finished histogram into dark and bright thresholds, and
classifies the difference image against them when the hub returns it two
tiles later. It is built flat as one level, `seamark_dhc`, on IHP SG13G2 at
120 MHz.

![Routed layout](runs/routed.png)

*Routed layout without fill (commit 8d9b6f7, `make signoff`): the two SRAM
stacks with their channels at the west and east ends, the logic in the center
column, the wide buses on the south edge and the register and test pins on
the west edge.*

## Targets and results

The base design is signed off: a whole run of `signoff` on a clean checkout
of commit 8d9b6f7 (`make signoff`) ended in **SIGNOFF PASS**, with 29 checks
passed and none open ([verdict lines](runs/signoff_release.txt)). The
project's own checks (`make own_checks`) pass on the same build. The DRC
density rules were not run (the sign-off leaves them out unless asked), and
the second stepping's ECO is not started.

| target | required | measured | commit and run |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 8.333 ns (120 MHz) | setup slack +1.598 ns (func), +2.172 ns (shift) | 8d9b6f7, `make signoff` |
| hold, slow and fast corners | met | +0.061 ns at the fast corner, +0.294 ns at the slow one | 8d9b6f7, `make signoff` |
| register port, wide-bus ports | 11 ns and 3.3 ns budgets | met in both modes (sign-off `slack`, `sdc`) | 8d9b6f7, `make signoff` |
| throughput, sustained workload | at least 3,500 pixels per 1,000 cycles | 3,990 | 8d9b6f7, bench `+test=workload` |
| defect latency | at most 5 cycles | 4 | 8d9b6f7, bench `+test=workload` |
| threshold pass | at most 1,500 cycles | 732 | 8d9b6f7, bench `+test=workload` |
| size | about 31,000 cells | 24,278 logic cells at `GRAY_BINS` = 16 (no buffers, ties or SRAMs); 34,723 placed after scan, tree and repair | 8d9b6f7 ([record](runs/synthesis_size.rst)) |
| outline | about 1.8:1 | core 2,561.28 x 1,421.28 um (1.80:1), die 2,581.44 x 1,443.96 um | 8d9b6f7, `make signoff` ([record](runs/route_outline.rst)) |
| utilization | 53% on the routed design | 52.94% (cells without fill and SRAMs over the core) | build of 8d9b6f7, `make check_routed` at 6cc0a2c |
| pins | wide buses south in bus order, register and test pins west | as required, east quarter of the south edge free | build of 8d9b6f7, `make check_routed` at 6cc0a2c |
| scan | full scan, 8 chains | 7 chains of 1,020 or 1,021 flops on `clk`, 1 of 79 on `reg_clk`; every chain shifts | build of 8d9b6f7, `make scan_check` at 6cc0a2c ([record](runs/sim_checks.rst)) |
| clock tree | SRAMs about 1 ns early at the slow corner; port registers near the mean arrival | SRAMs lead by 0.99 ns (slow) and 0.40 ns (fast); mean insertion 1.90 ns, skew 0.198 ns, port skew 0.106 ns, clock slew 69 ps; no hold cell on SRAM inputs | 8d9b6f7 ([record](runs/cts_sram_branch.rst)) |
| static IR drop | 3% per rail (block designed for 1.5%) | 0.54 mV (0.045%) from the chip's feed rows, at 28.5 mW | 8d9b6f7, `make signoff` |
| routing | Metal1 to Metal5 | no overflow, 0 router, DRC and antenna violations; LVS clean | 8d9b6f7, `make signoff` |
| mutants, coverage | 85% / 70% of mutants, 90% of lines and branches | 100% / 90% of mutants, 100% lines, 99.3% branches | 8d9b6f7, `make signoff` |
| second stepping's pin ECO | sign-off at 4.2 ns with the moved pins | not started | |

`GRAY_BINS` stays at 16: it is the top of the allowed 12 to 16, and fewer bins
only make the design smaller. The RTL is frozen at commit 166b7e9 (see the
specification's "RTL freeze"). Open items are listed in `signoff/pending`: the
locked cell plan of 62,000 states twice the requirements' 31,000, so the
sign-off's size bar is looser than the requirements imply.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with floorplan, clocking and the sustained workload), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench and its reference scoreboard |
| `model/` | the bit-exact reference model, the scheduler throughput model, the workload generator and the case generator |
| `tests/` | generated cases (`tests/cases/`, rebuilt by `model/make_cases.py`) and the checks run on every landing |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the layout scripts by stage, and `config.mk` with the sizes and settings |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift through every chain, four-state simulation after reset |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The flow needs the tools listed in `tools/README.rst` and the sign-off
command `signoff`, which judges the design; only `SIGNOFF PASS` counts as
signed off. `make signoff` builds the design from a clean checkout to GDS,
stage by stage (synthesis, floorplan, grid, placement, clock trees, routing,
repair, fill, GDS), with a database under `build/` after each stage; a stage
reruns only when the content of its inputs changes. It then runs the
project's own checks (`make own_checks`) and the sign-off command, which takes
about 35 minutes on 8 cores. `make equivalence` proves the placed netlist
equal to the RTL. Flat timing across a hierarchy does not apply, because the
block is one flat level.

The test command, which CI runs on every landing, is:

    make check

It runs the model's self-checks, checks the generated cases against their
generator, runs the testbench with its mutants and coverage through
`signoff run --only lock,design,bench,mutants,coverage`, the flow through
placement, the floorplan check, the equivalence proof of the placed netlist
and `signoff run --early` on the placed design. Each of the project's own
checks is also shown to fail on a bad input (a changed case, a perturbed
floorplan, a netlist with one gate changed). It ends with a line that counts
the passed and failed steps, in about 7 minutes.
