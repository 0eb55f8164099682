# Seamark-DHC

Seamark-DHC is one channel of a wafer-inspection chip's die-to-die defect
classifier. It takes four pixels a beat from the stream hub, sends their
difference image to frame memory, builds a histogram of differences for each
segment and gray bin over a tile of 4,096 beats in eight 512x32 two-port
SRAMs, turns each finished histogram into dark and bright thresholds, and
classifies the difference image against them when the hub returns it two
tiles later. It is built flat on IHP SG13G2 in nine revisions. The base
(`seamark_dhc`, 120 MHz), the second stepping's pin ECO (`seamark_dhc_eco`)
and the third revision's threshold floors (`seamark_dhc_floor`) share one
die. The speed grade (`seamark_dhc_150`) is the third revision laid out anew
at 150 MHz with spare cells, and its first stepping
(`seamark_dhc_150_m1`) adds a `REVISION` register. The
compact derivative (`seamark_dhc_compact`) is the grade's function at
120 MHz in a die a fifth smaller, and the 512x16 derivative
(`seamark_dhc_x16`) is the compact derivative's function with its banks in
512x16 two-port SRAMs, in a die 38% smaller than the base's. Its second
base-layer revision (`seamark_dhc_x16_mbist`) adds a built-in March test of
the eight SRAM arrays, started and read from the register port, in the same
die with the same pins, and its third (`seamark_dhc_x16_lp`) keeps that
function and brings the channel's power, with every SRAM access counted,
from 33.7 to 22.7 mW with a write-back vote cache in each bank and clock
gates on registers that hold. The four revisions that the chip takes (the
third revision, the grade's stepping, the compact derivative and the power
recovery revision) carry four fixes of the RTL that every revision shared
until release 1.7: the threshold pass no longer holds votes without need, an
output stall can no longer make a pass late, a short core reset no longer
repeats a served register access, and no assertion fires in scan test. The
third revision and the stepping, which were ECOs until then, are laid out
anew for them on the chip's floorplan.

![Routed power recovery revision](runs/routed_x16_lp.png)

*Routed power recovery revision of the 512x16 derivative with the fixes,
without fill, from its recording run (commit 05b5628): the two stacks of
four SRAMs at the west and east edges, the logic between them.
The other revisions' pictures are under [runs/](runs/README.rst).*

## Targets and results

Slack is in ns, for setup at the slow corner with 5% OCV, and a pair of
slacks is func / shift. A dash marks a figure that the revision's run does
not give.

| target | `seamark_dhc` | `seamark_dhc_eco` | `seamark_dhc_floor` | `seamark_dhc_150` | `seamark_dhc_150_m1` | `seamark_dhc_compact` | `seamark_dhc_x16` | `seamark_dhc_x16_mbist` | `seamark_dhc_x16_lp` |
|---|---|---|---|---|---|---|---|---|---|
| measured by the run on commit | release 1.0, 708de2e | release 1.0, 708de2e | recording with the fixes; repeated with the release bars on a clean checkout of 05b5628 | recording, bcc3aa2 | recording with the fixes; repeated with the release bars on a clean checkout of 05b5628 | recording with the fixes; repeated with the release bars on a clean checkout of 05b5628 | recording, clean checkout of b728631 | recording, clean checkout of 9a9cd89 | recording with the fixes; repeated with the release bars on a clean checkout of 05b5628 |
| clock period | 8.333 ns | 8.333 ns | 8.333 ns | 6.667 ns | 6.667 ns | 8.333 ns | 8.333 ns | 8.333 ns | 8.333 ns |
| wide-bus budget | 3.3 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns |
| die area and aspect (1.7 to 1.9) | 3,727,496 um², 1.79:1 (at most 3,730,000 um²) | the base's | the base's | the base's | the base's | 2,979,709 um², 1.79 (at most 2,980,000 um²) | 2,304,636 um², 1.70 (at most 2,450,000 um²) | the 512x16 derivative's (held by sign-off's `frozen` check) | the 512x16 derivative's (held by sign-off's `frozen` check) |
| utilization | 52.98% | – | 54.10% | 53.45% | 54.30% | 68.24% | 65.92% | 68.04% | 72.32% |
| setup slack | +1.410 / +1.332 | +0.921 / +1.332 | +1.543 / +2.061 | +0.354 / +0.854 | +0.297 / +1.510 (shift recovery of the bank resets +0.120) | +1.433 / +1.159 | +1.806 / +3.032 | +1.627 / +3.254 | +1.624 / +2.408 |
| hold slack, fast corner | +0.074 | +0.075 | +0.082 / +0.082 | +0.103 / +0.095 | +0.094 / +0.088 | +0.096 / +0.065 | +0.094 / +0.094 | +0.101 / +0.101 | +0.105 / +0.068 |
| hold slack, slow corner | +0.284 | – | +0.302 / +0.302 | +0.338 | +0.335 / +0.306 | +0.328 / +0.229 | +0.332 / +0.332 | +0.363 / +0.363 | +0.346 / +0.243 |
| hand-off flat setup, worst path | – | – | +1.324 | +0.128 | +0.119 | +1.293 | +1.569 (release 1.5 checkout) | +1.409 (release 1.6 checkout) | +1.471 |
| power, sustained workload (sign-off) | 28.4 mW | 28.7 mW | 29.72 mW | 36.5 mW | 37.79 mW | 28.85 mW (at most 29.0 mW) | 24.06 mW (at most 25.0 mW); own run with SRAMs counted 28.69 mW (28.88 mW at release 1.6) | 24.90 mW (at most 25.0 mW); own run with SRAMs counted 29.45 mW (29.68 mW at release 1.6) | 19.04 mW; own run with SRAMs counted 19.44 mW |
| power with every SRAM access counted (sign-off's power less its SRAM figure, plus the counted SRAMs; `make counted_power`, builds of cdd33b9 for the five revisions without the fixes and of the fixes' recording runs for the four with them) | 44.58 mW | 44.92 mW | 45.87 mW | 56.62 mW | 57.88 mW | 44.99 mW (at most 29.0 mW), open | 32.88 mW (at most 25.0 mW), open | 33.70 mW (at most 25.0 mW), open | 22.72 mW (at most 25.0 mW, aim 24.0 mW), sign-off's `power_counted_mw` |
| static IR drop, at most 3% (36 mV) | 0.95 mV | 1.93 mV | 1.20 mV | 1.18 mV | 1.24 mV | 1.63 mV | 1.77 mV | 1.90 mV | 1.65 mV |
| cells placed without fill / synthesized | 34,610 / 24,414 | – | 36,683 / 25,430 | 36,259 / 24,957 | 37,384 / 25,660 | 38,018 / 25,558 | 39,890 / 24,815 | 42,394 / 26,314 | 46,781 / 29,561 |
| ECO changed cells (at most 1,500) | – | 140 | – (laid out anew; 243 by the ECO of release 1.7) | – | – (laid out anew; 0 by the metal change of release 1.7) | – | – | – | – |
| spare cells | – | – | 27 clusters, 513 cells | 27 clusters, 513 cells | 26 clusters, 494 cells | 25 clusters, 475 cells | 31 clusters, 589 cells | 31 clusters, 589 cells | 31 clusters, 589 cells |
| pixels per 1,000 cycles / defect latency / pass cycles (3,500 / 5 / 1,500) | 3,990 / 4 / 732 | as the base (same RTL) | 3,994 / 4 / 732 | 3,990 / 4 / 732 | 3,994 / 4 / 732 | 3,994 / 4 / 732 | 3,990 / 4 / 732 | 3,990 / 4 / 732 | 3,994 / 4 / 414 |
| mutants (85% / 70%), lines, branches | 97% / 90%, 100%, 99.3% | – | 96.7% / 90%, 100%, 99.7% | 96.7% / 85%, 100%, 99.4% | 96.7% / 85%, 100%, 99.7% | 96.7% / 80%, 100%, 99.7% | 96.7% / 85%, 100%, 99.4% | 96.7% / 85%, 100%, 99.3% | 100% / 85%, 100%, 99.6% |
| router, DRC and antenna violations, LVS | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean (15 single-track global-route edges let through) | 0, clean | 0, clean | 0, clean (11 single-track global-route edges let through) |
| sign-off (checks): release 1.7 on 797ce77, or with the fixes | SIGNOFF PASS (30) | SIGNOFF PASS (31) | SIGNOFF PASS (31), with the fixes, release bars on 05b5628 | SIGNOFF PASS (31) | SIGNOFF PASS (31), with the fixes, release bars on 05b5628 | SIGNOFF PASS (30), with the fixes, release bars on 05b5628 | SIGNOFF PASS (30) | SIGNOFF PASS (31) | SIGNOFF PASS (31), with the fixes, release bars on 05b5628 |
| memory test: banks at once, test of all eight (at most 15,440 cycles) | – | – | – | – | – | – | – | 4, one stack at a time; 15,395 cycles, 128.3 us | 4, one stack at a time; 15,395 cycles |
| memory test power with SRAM accesses counted (at most 25.0 mW), drop | – | – | – | – | – | – | – | 24.73 mW in the own run; 28.36 mW at the check's reading of the cells, over the limit (review PR-3), open; 2.22 mV | 19.62 mW at the check's reading of the cells (18.06 mW own), 1.82 mV |
| memory test faults detected (`make mbist_faults`) | – | – | – | – | – | – | – | 45 of 45 | 45 of 45 (`make x16lp_faults`) |

The third revision, the grade's stepping, the compact derivative and the
power recovery revision carry the fixes; their figures are from their
recording runs (commit 05b5628, [record](runs/fixes.rst)), their counted
power from `make counted_seamark_dhc_floor` (and `..._150_m1`,
`..._compact`) on those layouts, and their hand-off flat slack from `make
handoff_check_<revision>` on the same layouts. The other five columns are
as in release 1.7.

The base's cell counts are the specification's ("Size", synthesis of commit
6f216d3 and layout of commit 6d63689), and the grade's utilization, cell
counts, spares and hand-off slack are from a build of commit 65b74f2. The
release 1.1 run on 6d828f4 repeated the third revision's recording run.
The memory test revision's test figures come from its recording run's own
checks (the fault runs and the project's power and drop run on the test's
activity) and, for the test time, from a simulation of its RTL; its
test's power and drop were measured again with the reconciled power run
([record](runs/power_reconcile.rst)). The counted row takes sign-off's
`power_mw` and `macro_power_mw` from `--only power` runs and the SRAMs'
counted power from the project's own run of the same workload
(`make counted_power`, builds of commit cdd33b9, which are byte for byte
release 1.6's), and for the power recovery revision sign-off's own
`power_counted_mw` goal with the bench's `FIGURE sram_mw`. Sign-off's power
check reads the flops about 4 mW above the kit's Liberty in every revision
(its timer adds the flop clock pin's unconditioned power group to the
conditioned ones), so the counted figures are on the high side; the
project's own run, which follows the Liberty, is in the power row. The
power recovery revision's floorplan and power are described in
[floorplan and closure](runs/x16_lp.rst) and [power](runs/x16_lp_power.rst),
from before the fixes.

## Release and open items

The current release is 1.7, commit 797ce77. Its release run built the
nine revisions from a clean checkout and signed them off with the release
bars: SIGNOFF PASS for the eight revisions of release 1.6 in 4,056 s, every
recorded figure equal to the one in [runs/signoff.csv](runs/signoff.csv),
and their final layouts byte for byte release 1.6's. In that run the power
recovery revision's own checks failed on two of its power targets writing
one log at once under make's jobs (fixed in dba7027), so its sign-off did
not start there; on the same checkout `make -j1 x16lp_own_checks` then
passed (875 s), and its sign-off with the release bars gave SIGNOFF PASS (31 checks, 1,154 s), its figures equal to its
recording run's. A clean checkout of release 1.6 still builds to the same
files; releases 1.0 to 1.6 stay named and buildable. The release record
[runs/releases.rst](runs/releases.rst) keeps every release's run, each
revision's full table of targets and results, and the open items in full;
hand-off views are in [runs/handoff.rst](runs/handoff.rst).

After release 1.7 four RTL fixes went into the four revisions that the chip
takes, and their recording runs gave SIGNOFF PASS (commit 05b5628,
[record](runs/fixes.rst)). `make -k -j4 floor_signoff m1_signoff
compact_signoff x16lp_signoff SIGNOFF_FLAGS=--release` on a clean checkout
of 05b5628 repeated them with the release bars: SIGNOFF PASS with 31, 31, 30
and 31 checks, the record check holding every figure to the recording runs',
and their DEFs and netlists byte for byte the recording runs' (their GDS
differ only in time stamps), in 100 minutes beside CI. No release has been
cut with them: the other five revisions
were not rebuilt after release 1.7, and `make signoff` on a clean checkout
has not run over all nine since. Earlier ECO scripts that the new layouts
of the third revision and the stepping no longer need stay in `eco/floor/`
and `grade150/m1/`, outside the build and CI, and run at commit 797ce77.

`signoff/pending` holds three rows, all the project's own, and these items
stay open:

- Sign-off's power check takes the SRAMs' access energy from the duties of
  their enable pins as if they were independent, so it passes the compact
  derivative, the 512x16 derivative and its memory test revision, whose
  SRAMs it reads at a third of their counted power. With every access
  counted they draw 44.99 mW (limit 29.0 mW; 44.40 mW before the fixes),
  32.88 and 33.70 mW (limit
  25.0 mW); the project's own run reads 28.69 and 29.45 mW for the two
  512x16 revisions. Their power is therefore not signed off, though the
  sign-off command passes them (`signoff/pending`, checked by `make
  counted_power` and the revisions' own checks, [record](runs/power_reconcile.rst)).
  The power check alone, run again with signoff 1.6d on the layouts of
  e9638c0, gave the same figures (28.85, 24.06 and 24.90 mW, SRAMs 8.18,
  4.62 and 4.60 mW), so the rows stay open.
  The base, its steppings and the grade have no power limit; counted they
  draw 44.6 to 57.9 mW. The power recovery revision meets its limit on the
  counted basis, which its sign-off checks (22.72 mW).
- Sign-off's power check reads the flops 4.33 mW above the kit's Liberty on
  the memory test revision's workload, because its timer adds the flop
  clock pin's unconditioned power group to the conditioned ones. The
  project's own run follows the Liberty and is otherwise within 2% of the
  check; the counted figures above keep the check's reading. The check's
  drop and the own run's now agree within 0.3 mV ([record](runs/power_reconcile.rst)).
- The power recovery revision lets eleven single-track global-route edges
  through to detailed routing, and the compact derivative fifteen, which
  detailed routing closes with no violation; with the fixes' cells they
  rose from six and four, partly in the core margin beside the register
  port's pins, and no placement change was tried against them
  ([record](runs/fixes.rst), [earlier](runs/x16_lp.rst)). The power
  recovery revision's register trees keep the 0.2 ns slew aim, since fast
  hold is +0.068 ns.
- The fixes leave the `REVISION` codes unchanged, so software cannot tell a
  fixed part from one of release 1.7 by its code. The base, the second
  stepping, the grade, the 512x16 derivative and its memory test revision
  keep the four faults (design review FX-1 to FX-4). The fixed handshake's
  behaviour when a reset lands in a flop's setup and hold window of an
  access edge is argued, not simulated with timing; throughput under
  `dfo_ready` backpressure is measured in the record, not a standing
  check; and the scan test shows the assertions firing on the unfixed RTL
  of three of the four revisions only by its random draw (review, known
  weaknesses). The power recovery revision's bench takes about 50 s of
  simulation, over the 40 s aim.
- On the reconciled basis the memory test revision's test draws 28.36 mW
  with four banks at once, over its 25.0 mW limit (review PR-3); the power
  recovery revision's draws 19.62 mW. The test does not cover data
  retention, coupling between bits two apart in one word, a read disturbed
  by a write two rows away, port B's read path or the multiplexers'
  functional inputs, which scan does not reach either (specification,
  "Memory test in the 512x16 derivative"; review TR-5).
- In every revision without the memory test the SRAMs' BIST ports are tied
  off and no register reads a bank word, so their arrays have no
  manufacturing test of their own (review XR-7).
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
and sign-off's early checks, and the fixes' bench tests on the RTL without
the fixes, in three lanes side by side (the base, third revision and grade
in one, the derivatives and the fixes' bench checks in another, the power
recovery revision and the grade's stepping in the third). It ends with a
line that counts the passed and failed steps: 65 steps in 716 s on a
clean clone of e852b67 with an empty `HOME` (1,375 s on 05b5628 with four
sign-off runs beside it; 759 s on e9638c0 with three power checks beside it).

`make signoff` builds every revision from a clean checkout to GDS, runs the
project's own checks and the long testbench run, and runs the sign-off
command on each revision as soon as it is built, six at a time. For the
memory test revision the own checks include the 45 fault runs, the select
assertion's bad case, the bench against the derivative's `REVISION`, the
test's power and drop, its failure with all eight banks at once, and the
sustained workload's power with SRAM accesses counted for both 512x16
revisions; for the power recovery revision the fault runs with the bench's
own SRAM core, the bench's bad cases, the bench's SRAM figure against the
project's count, and the workload's and the test's power and drop. `make
counted_power` gives every revision's power with SRAM accesses counted.
The release 1.7 run took 4,056 s for eight revisions. `make handoff
handoff_check` builds and reads back the hand-off views (GDS, LEF, Liberty
and SPEF at three corners, netlist, SDC) under `build/handoff/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; the memory test's units in `rtl/mbist/`, the vote cache's in `rtl/lp/` |
| `tb/` | the self-checking testbench and its scoreboard; the memory test's SRAM model in `tb/mbist/`, the bench's own SRAM core and its package in `tb/lp/` |
| `model/` | reference and throughput models, workload and case generators |
| `tests/` | generated cases (`tests/cases/`) and the checks run on every landing |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout scripts by stage, settings, hand-off views |
| `eco/` | the second stepping's ECO, and in `eco/floor/` the third revision's settings and patches (its ECO of release 1.7 stays there, outside the build) |
| `grade150/` | the speed grade, and in `grade150/m1/` its first stepping (its metal change of release 1.7 stays there, outside the build) |
| `compact/` | the compact derivative's patches, settings and make include |
| `x16/` | the 512x16 derivative's RTL and bench patches, settings, design file and make include, in `x16/mbist/` its memory test revision's, with the fault runs and the power run, and in `x16/lp/` its power recovery revision's, with its bench checks and power runs |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and open items |
| `runs/` | run records, the release record, pin tables, pictures |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
