# Seamark-DHC

Seamark-DHC is one channel of a wafer-inspection chip's die-to-die defect
classifier. It takes four pixels a beat from the stream hub, sends their
difference image to frame memory, builds a histogram of differences for each
segment and gray bin over a tile of 4,096 beats in eight 512x32 two-port
SRAMs, turns each finished histogram into dark and bright thresholds, and
classifies the difference image against them when the hub returns it two
tiles later. It is built flat on IHP SG13G2 in eight revisions. The base
(`seamark_dhc`, 120 MHz), the second stepping's pin ECO (`seamark_dhc_eco`)
and the third revision's threshold floors (`seamark_dhc_floor`) share one
die. The speed grade (`seamark_dhc_150`) is the third revision laid out anew
at 150 MHz with spare cells, and its first metal stepping
(`seamark_dhc_150_m1`) adds a `REVISION` register from those spares. The
compact derivative (`seamark_dhc_compact`) is the grade's function at
120 MHz in a die a fifth smaller, and the 512x16 derivative
(`seamark_dhc_x16`) is the compact derivative's function with its banks in
512x16 two-port SRAMs, in a die 38% smaller than the base's. Its second
base-layer revision (`seamark_dhc_x16_mbist`) adds a built-in March test of
the eight SRAM arrays, started and read from the register port, in the same
die with the same pins.

![Routed memory test revision](runs/routed_x16_mbist.png)

*Routed memory test revision of the 512x16 derivative without fill, from
the recording run on a clean checkout of commit 9a9cd89: the two stacks of
four SRAMs at the west and east edges, the logic between them. The other
revisions' pictures are under [runs/](runs/README.rst).*

## Targets and results

Slack is in ns, for setup at the slow corner with 5% OCV, and a pair of
slacks is func / shift. A dash marks a figure that the revision's run does
not give.

| target | `seamark_dhc` | `seamark_dhc_eco` | `seamark_dhc_floor` | `seamark_dhc_150` | `seamark_dhc_150_m1` | `seamark_dhc_compact` | `seamark_dhc_x16` | `seamark_dhc_x16_mbist` |
|---|---|---|---|---|---|---|---|---|
| measured by the run on commit | release 1.0, 708de2e | release 1.0, 708de2e | recording, 0a3e91c | recording, bcc3aa2 | recording, bcc3aa2 | recording, clean checkout of bcb6c32 | recording, clean checkout of b728631 | recording, clean checkout of 9a9cd89 |
| clock period | 8.333 ns | 8.333 ns | 8.333 ns | 6.667 ns | 6.667 ns | 8.333 ns | 8.333 ns | 8.333 ns |
| wide-bus budget | 3.3 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns |
| die area and aspect (1.7 to 1.9) | 3,727,496 um², 1.79:1 (at most 3,730,000 um²) | the base's | the base's | the base's | the base's | 2,979,709 um², 1.79 (at most 2,980,000 um²) | 2,304,636 um², 1.70 (at most 2,450,000 um²) | the 512x16 derivative's (held by sign-off's `frozen` check) |
| utilization | 52.98% | – | – | 53.45% | – | 67.10% | 65.92% | 68.04% |
| setup slack | +1.410 / +1.332 | +0.921 / +1.332 | +0.543 / +1.289 | +0.354 / +0.854 | +0.354 / +0.854 | +0.881 / +1.589 | +1.806 / +3.032 | +1.627 / +3.254 |
| hold slack, fast corner | +0.074 | +0.075 | +0.075 | +0.103 / +0.095 | +0.095 | +0.096 / +0.059 | +0.094 / +0.094 | +0.101 / +0.101 |
| hold slack, slow corner | +0.284 | – | – | +0.338 | +0.339 | +0.326 / +0.217 | +0.332 / +0.332 | +0.363 / +0.363 |
| hand-off flat setup, worst path | – | – | – | +0.128 | – | +0.715 | +1.569 (release 1.5 checkout) | +1.409 (release 1.6 checkout) |
| power, sustained workload | 28.4 mW | 28.7 mW | 28.9 mW | 36.5 mW | 36.5 mW | 28.22 mW (at most 29.0 mW) | 24.06 mW (at most 25.0 mW); 28.88 mW with SRAM accesses counted, open | 24.90 mW (at most 25.0 mW); 29.68 mW with SRAM accesses counted, open |
| static IR drop, at most 3% (36 mV) | 0.95 mV | 1.93 mV | 1.94 mV | 1.18 mV | 1.18 mV | 0.94 mV | 1.77 mV | 1.90 mV |
| cells placed without fill / synthesized | 34,610 / 24,414 | – | – | 36,259 / 24,957 | – | 36,435 / 24,777 | 39,890 / 24,815 | 42,394 / 26,314 |
| ECO changed cells (at most 1,500) | – | 140 | 243 | – | 0 (sign-off reads 1) | – | – | – |
| spare cells | – | – | – | 27 clusters, 513 cells | 14 of 513 used | 26 clusters, 494 cells | 31 clusters, 589 cells | 31 clusters, 589 cells |
| pixels per 1,000 cycles / defect latency / pass cycles (3,500 / 5 / 1,500) | 3,990 / 4 / 732 | as the base (same RTL) | 3,990 / 4 / 732 | 3,990 / 4 / 732 | – | 3,990 / 4 / 732 | 3,990 / 4 / 732 | 3,990 / 4 / 732 |
| mutants (85% / 70%), lines, branches | 97% / 90%, 100%, 99.3% | – | 96.7% / 90%, 100%, 99.4% | 96.7% / 85%, 100%, 99.4% | 96.7% / 85%, 100%, 99.4% | 96.7% / 85%, 100%, 99.4% | 96.7% / 85%, 100%, 99.4% | 96.7% / 85%, 100%, 99.3% |
| router, DRC and antenna violations, LVS | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| sign-off, release 1.6 on 202093a (checks) | SIGNOFF PASS (30) | SIGNOFF PASS (31) | SIGNOFF PASS (31) | SIGNOFF PASS (31) | SIGNOFF PASS (31) | SIGNOFF PASS (30) | SIGNOFF PASS (30) | SIGNOFF PASS (31) |
| memory test: banks at once, test of all eight (at most 15,440 cycles) | – | – | – | – | – | – | – | 4, one stack at a time; 15,395 cycles, 128.3 us |
| memory test power with SRAM accesses counted (at most 25.0 mW), drop | – | – | – | – | – | – | – | 24.72 mW, 8.50 mV (the project's own run) |
| memory test faults detected (`make mbist_faults`) | – | – | – | – | – | – | – | 45 of 45 |

The base's cell counts are the specification's ("Size", synthesis of commit
6f216d3 and layout of commit 6d63689), and the grade's utilization, cell
counts, spares and hand-off slack are from a build of commit 65b74f2. The
release 1.1 run on 6d828f4 repeated the third revision's recording run.
The memory test revision's test figures come from its recording run's own
checks (the fault runs and the project's power and drop run on the test's
activity) and, for the test time, from a simulation of its RTL. The
counted workload power of both 512x16 revisions is the same power run on
the sustained workload, on the recording run's layout and on the 512x16
derivative's, which is byte for byte release 1.5's
([record](runs/x16_mbist.rst)).

## Release and open items

The current release is 1.6, commit 202093a. Its release run built the
eight revisions from a clean checkout and signed them off with the release
bars in 4,168 s: SIGNOFF PASS for all eight, every recorded figure equal to the one
in [runs/signoff.csv](runs/signoff.csv). The seven earlier revisions are
byte for byte those of release 1.5, and a clean checkout of release 1.5
still builds to the same files; releases 1.0 to 1.5 stay named and
buildable. Their hand-off views were built and read back
([record](runs/handoff.rst)). The release record
[runs/releases.rst](runs/releases.rst) keeps every release's run, each
revision's full table of targets and results, and the open items in full.

`signoff/pending` holds two rows, both the project's own, and these items
stay open:

- Sign-off's power check takes the SRAMs' access energy from the duties of
  their enable pins as if they were independent, and so gives the eight
  SRAMs of both 512x16 revisions 4.68 mW on the sustained workload where
  their counted accesses draw 13.49 mW. Counted, the 512x16 derivative
  draws 28.88 mW and its memory test revision 29.68 mW, over their 25.0 mW
  limit; the project's counted run stands in for the limit of both
  (`signoff/pending`, [record](runs/x16_mbist.rst)). Their power is
  therefore not signed off, though the sign-off command passes them. The
  revisions with 512x32 SRAMs share the method and were not measured this
  way.
- The memory test revision's test draws 24.72 mW with four banks at once,
  0.28 mW under the limit, judged on its mean; its element 7 alone is an
  estimated 20.7 mW in the four SRAMs for 4.3 us. The test does not cover
  data retention, coupling between bits two apart in one word, a read
  disturbed by a write two rows away, port B's read path or the
  multiplexers' functional inputs, which scan does not reach either
  (specification, "Memory test in the 512x16 derivative"; review TR-5).
- In every other revision the SRAMs' BIST ports are tied off and no
  register reads a bank word, so their arrays have no manufacturing test
  of their own (review XR-7).
- The project's drop run reads 7.3 to 8.5 mV where sign-off reads 1.9 mV
  on the same layout; the cause was not established. Both are far under
  the 36 mV limit.
- Older items stay open as listed in the release record: sign-off's `rtl`
  check rests 26 compare points on random cycles, the block carries no
  fill, the survivors of the mutants check, the scaled hand-off corners,
  the grade's SRAM cycle and hand-off margin, the compact derivative's
  let-through overflows and slew aim, the tie trees of the earlier
  revisions, and the 512x16 die's untried narrower channels. Known
  weaknesses of the design are in `doc/design_review.rst`.

## Building and testing

The flow needs the tools listed in `tools/README.rst` and the sign-off
command `signoff`. Only `SIGNOFF PASS` counts as signed off.

The test command, which CI (`.ci/run`) runs on every landing, is:

    make check

It runs the model's self-checks, the testbench with its mutants and
coverage for every revision's RTL, the flow through placement with the
floorplan and spare checks, the equivalence proof of the placed netlists
and sign-off's early checks, in two lanes side by side (the base, third
revision, grade and stepping in one, the derivatives in the other). It ends
with a line that counts the passed and failed steps, in about 13 to 19
minutes: 46 steps in 724 s on a clean clone of 973cfc5 with an empty
`HOME` and the machine to itself, and in 1,141 s on 202093a with the
release 1.6 run beside it.

`make signoff` builds every revision from a clean checkout to GDS, runs the
project's own checks and the long testbench run, and runs the sign-off
command on each revision as soon as it is built, six at a time. For the
memory test revision the own checks include the 45 fault runs, the select
assertion's bad case, the bench against the derivative's `REVISION`, the
test's power and drop, its failure with all eight banks at once, and the
sustained workload's power with SRAM accesses counted for both 512x16
revisions. The release 1.6 run took 4,168 s. `make handoff
handoff_check` builds and reads back the hand-off views (GDS, LEF, Liberty
and SPEF at three corners, netlist, SDC) under `build/handoff/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; the memory test's units in `rtl/mbist/` |
| `tb/` | the self-checking testbench and its scoreboard; the memory test's SRAM model in `tb/mbist/` |
| `model/` | reference and throughput models, workload and case generators |
| `tests/` | generated cases (`tests/cases/`) and the checks run on every landing |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout scripts by stage, settings, hand-off views |
| `eco/` | the second stepping's ECO, and in `eco/floor/` the third revision's |
| `grade150/` | the speed grade, and in `grade150/m1/` its first metal stepping |
| `compact/` | the compact derivative's patches, settings and make include |
| `x16/` | the 512x16 derivative's RTL and bench patches, settings, design file and make include, and in `x16/mbist/` its memory test revision's, with the fault runs and the power run |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and open items |
| `runs/` | run records, the release record, pin tables, pictures |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
