# Seamark-DHC

Seamark-DHC is one channel of a wafer-inspection chip's die-to-die defect
classifier. It takes four pixels a beat from the stream hub, sends their
difference image to frame memory, builds a histogram of differences for each
segment and gray bin over a tile of 4,096 beats in eight 512x32 two-port
SRAMs, turns each finished histogram into dark and bright thresholds, and
classifies the difference image against them when the hub returns it two
tiles later. It is built flat as one level, `seamark_dhc`, on IHP SG13G2 at
120 MHz.

![Placed layout](runs/placed.png)

*Placed layout (commit e0cb4d5, `make place`): the two SRAM stacks with their
channels at the west and east ends, the logic in the center column, the wide
buses on the south edge.*

## Targets and results

The design is **not signed off**. It has been taken through placement; the
clock tree, routing, GDS and the sign-off run are the next work.

| target | required | measured | commit and run |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 8.333 ns (120 MHz) | setup WNS +0.855 ns, TNS 0, at placement with ideal clocks | e0cb4d5, `make place` ([record](runs/place_trial.rst)) |
| hold, both corners | met | -0.243 ns at placement, before the clock tree and hold repair | e0cb4d5, `make place` |
| throughput, sustained workload | at least 3,500 pixels per 1,000 cycles | 3,990 | 07c93b4, bench `+test=workload` |
| defect latency | at most 5 cycles | 4 | 07c93b4, bench `+test=workload` |
| threshold pass | at most 1,500 cycles | 732 | 07c93b4, bench `+test=workload` |
| size | about 31,000 cells | 24,278 logic cells at `GRAY_BINS` = 16 (no buffers, ties or SRAMs) | 166b7e9, `make synth` ([record](runs/synthesis_size.rst)) |
| outline | about 1.8:1 | core 2,669.76 x 1,481.76 um (1.80:1) | e0cb4d5, `make place` |
| utilization | 53% on the routed design | 47.9% placed (open; the outline is set at RTL freeze) | e0cb4d5, `make check_floorplan` |
| pins | wide buses south in bus order, register and test pins west | as required, east quarter of the south edge free | e0cb4d5, `make check_floorplan` |
| scan | full scan, 8 chains | 7 chains of 1,020 or 1,021 flops on `clk`, 1 of 79 on `reg_clk` | e0cb4d5, `make check_floorplan` |
| equivalence | placed netlist equal to the RTL | proved, with scan held off | eb3f25d, `make equivalence` |
| static IR drop | 3% per rail | not run | |
| timing, DRC, LVS at sign-off | `SIGNOFF PASS` | not run | |
| second stepping's pin ECO | sign-off at 4.2 ns with the moved pins | not started | |

The gray-bin count stays at 16: it is the top of the allowed 12 to 16, and
fewer bins only make the design smaller. Open items are listed in
`signoff/pending`.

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
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The flow needs the tools listed in `tools/README.rst` and the sign-off
command `signoff`, which judges the design; only `SIGNOFF PASS` counts as
signed off. `make place` synthesizes and places the design, stage by stage,
with a database under `build/` after each stage; a stage reruns only when
the content of its inputs changes. `make equivalence` proves the placed
netlist equal to the RTL.

The test command, which CI runs on every landing, is:

    make check

It runs the model's self-checks, checks the generated cases against their
generator, runs the testbench with its mutants and coverage through
`signoff run --only lock,design,bench,mutants,coverage`,
the flow through placement, the floorplan check (and shows that it rejects a
bad floorplan), the equivalence proof and `signoff run --early` on the placed
design, and ends with a line that counts the passed and failed steps.
