# Seamark-DHC

Seamark-DHC is one channel of a wafer-inspection chip's die-to-die defect
classifier. It takes four pixels a beat from the stream hub, sends their
difference image to frame memory, builds a histogram of differences for each
segment and gray bin over a tile of 4,096 beats in eight 512x32 two-port
SRAMs, turns each finished histogram into dark and bright thresholds, and
classifies the difference image against them when the hub returns it two
tiles later. It is built flat on IHP SG13G2 in seven revisions. The base
(`seamark_dhc`, 120 MHz), the second stepping's pin ECO (`seamark_dhc_eco`)
and the third revision's threshold floors (`seamark_dhc_floor`) share one
die. The speed grade (`seamark_dhc_150`) is the third revision laid out anew
at 150 MHz with spare cells, and its first metal stepping
(`seamark_dhc_150_m1`) adds a `REVISION` register from those spares. The
compact derivative (`seamark_dhc_compact`) is the grade's function at
120 MHz in a die a fifth smaller, and the 512x16 derivative
(`seamark_dhc_x16`) is the compact derivative's function with its banks in
512x16 two-port SRAMs, in a die 38% smaller than the base's at 24.06 mW.

![Routed 512x16 derivative](runs/routed_x16.png)

*Routed 512x16 derivative without fill, from a build of commit b728631: the
two stacks of four SRAMs at the west and east edges, the logic between
them. The other revisions' pictures are under [runs/](runs/README.rst).*

## Targets and results

Slack is in ns, for setup at the slow corner with 5% OCV, and a pair of
slacks is func / shift. A dash marks a figure that the revision's run does
not give.

| target | `seamark_dhc` | `seamark_dhc_eco` | `seamark_dhc_floor` | `seamark_dhc_150` | `seamark_dhc_150_m1` | `seamark_dhc_compact` | `seamark_dhc_x16` |
|---|---|---|---|---|---|---|---|
| measured by the run on commit | release 1.0, 708de2e | release 1.0, 708de2e | recording, 0a3e91c | recording, bcc3aa2 | recording, bcc3aa2 | recording, clean checkout of bcb6c32 | recording, clean checkout of b728631 |
| clock period | 8.333 ns | 8.333 ns | 8.333 ns | 6.667 ns | 6.667 ns | 8.333 ns | 8.333 ns |
| wide-bus budget | 3.3 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns | 4.2 ns |
| die area and aspect (1.7 to 1.9) | 3,727,496 um², 1.79:1 (at most 3,730,000 um²) | the base's | the base's | the base's | the base's | 2,979,709 um², 1.79 (at most 2,980,000 um²) | 2,304,636 um², 1.70 (at most 2,450,000 um²) |
| utilization | 52.98% | – | – | 53.45% | – | 67.10% | 65.92% |
| setup slack | +1.410 / +1.332 | +0.921 / +1.332 | +0.543 / +1.289 | +0.354 / +0.854 | +0.354 / +0.854 | +0.881 / +1.589 | +1.806 / +3.032 |
| hold slack, fast corner | +0.074 | +0.075 | +0.075 | +0.103 / +0.095 | +0.095 | +0.096 / +0.059 | +0.094 / +0.094 |
| hold slack, slow corner | +0.284 | – | – | +0.338 | +0.339 | +0.326 / +0.217 | +0.332 / +0.332 |
| hand-off flat setup, worst path | – | – | – | +0.128 | – | +0.715 | +1.569 (release 1.5 checkout) |
| power, sustained workload | 28.4 mW | 28.7 mW | 28.9 mW | 36.5 mW | 36.5 mW | 28.22 mW (at most 29.0 mW) | 24.06 mW (at most 25.0 mW) |
| static IR drop, at most 3% (36 mV) | 0.95 mV | 1.93 mV | 1.94 mV | 1.18 mV | 1.18 mV | 0.94 mV | 1.77 mV |
| cells placed without fill / synthesized | 34,610 / 24,414 | – | – | 36,259 / 24,957 | – | 36,435 / 24,777 | 39,890 / 24,815 |
| ECO changed cells (at most 1,500) | – | 140 | 243 | – | 0 (sign-off reads 1) | – | – |
| spare cells | – | – | – | 27 clusters, 513 cells | 14 of 513 used | 26 clusters, 494 cells | 31 clusters, 589 cells |
| pixels per 1,000 cycles / defect latency / pass cycles (3,500 / 5 / 1,500) | 3,990 / 4 / 732 | as the base (same RTL) | 3,990 / 4 / 732 | 3,990 / 4 / 732 | – | 3,990 / 4 / 732 | 3,990 / 4 / 732 |
| mutants (85% / 70%), lines, branches | 97% / 90%, 100%, 99.3% | – | 96.7% / 90%, 100%, 99.4% | 96.7% / 85%, 100%, 99.4% | 96.7% / 85%, 100%, 99.4% | 96.7% / 85%, 100%, 99.4% | 96.7% / 85%, 100%, 99.4% |
| router, DRC and antenna violations, LVS | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| sign-off, release 1.5 on df519cf (checks) | SIGNOFF PASS (30) | SIGNOFF PASS (31) | SIGNOFF PASS (31) | SIGNOFF PASS (31) | SIGNOFF PASS (31) | SIGNOFF PASS (30) | SIGNOFF PASS (30) |

The base's cell counts are the specification's ("Size", synthesis of commit
6f216d3 and layout of commit 6d63689), and the grade's utilization, cell
counts, spares and hand-off slack are from a build of commit 65b74f2. The
release 1.1 run on 6d828f4 repeated the third revision's recording run.

## Release and open items

The current release is 1.5, commit df519cf. Its release run signed off the
seven revisions with the release bars in 3,385 s, every recorded figure
equal to the one in [runs/signoff.csv](runs/signoff.csv), and
`signoff/pending` is empty. Their hand-off views were built and read back
([record](runs/handoff.rst)). The six earlier revisions are byte for byte
those of release 1.4, and a clean checkout of release 1.4 still builds to
the same files; releases 1.0 to 1.4 stay named and buildable. The release
record [runs/releases.rst](runs/releases.rst) keeps every release's run,
each revision's full table of targets and results, and the open items in
full.

These items stay open:

- Sign-off's `rtl` check rests 26 compare points (the bin counts) on 20,000
  random cycles. The project's paired proof decides them.
- The block carries no fill, so it fails the density rules alone by design
  and the chip's fill must cover it ([record](runs/density.rst)).
- The mutants check counts three survivors in the base and the third
  revision, and a fourth in the grade, its stepping and both derivatives,
  which no port can show (`doc/design_review.rst`).
- The third revision's counts of 1 and 457 flagged pixels are the
  reference model's, not measured at the ports.
- Only the stepping and the two derivatives have a `REVISION` register
  (review SR-10).
- The compact derivative passes up to four one-track global-route
  overflows to detailed routing, which closes them
  ([record](runs/compact_floorplan.rst), review CR-2).
- Its register tree aims at a 0.2 ns slew, not the libraries' 0.09 ns, to
  meet its power limit ([record](runs/compact_closure.rst)).
- Releases 1.0 to 1.4 fail today's `lock` check, which postdates them.
- The third revision's own flow reads about 0.3 ns more setup slack than
  sign-off, so its ECO was closed against sign-off.
- The hand-off SPEFs of the slow and fast corners are scaled from one
  nominal extraction, because the kit's rules hold one model.
- The grade's hand-off flat timing keeps +0.128 ns on its worst path
  ([record](runs/g150_spares.rst)).
- The SRAM channels hold no spares, so a bank's far end may need one from
  about 800 um away (review SR-7).
- Sign-off's `cells_added` of the stepping reads 1, though no cell was
  added.
- The grade runs the SRAM at 6.667 ns, just over its 6.56 ns slow access,
  and no SRAM view gives a minimum cycle time to check (review GR-4). The
  synchronizers' mean time between failures at 150 MHz is not derived
  (GR-8).
- The grade's bench, mutants and coverage run on the third revision's RTL
  with `grade150/rtl.patch`.
- The 512x16 derivative's die is the least that its arrangement allows with
  room at the west pins (2,304,636 um², 5.9% under its limit); narrower
  channels and the 298-row die routed clean in some builds and not in
  others, so they were not kept ([record](runs/x16_floorplan.rst)).
- Its power is 0.94 mW under the 25.0 mW limit, and sign-off's figure
  leaves out glitch power ([record](runs/x16_closure.rst)).
- The SRAMs' BIST ports are tied off and no register reads a bank word, so
  the arrays have no manufacturing test of their own (review XR-7).
- Every revision but the 512x16 derivative holds the reset pins of its
  flops without a reset through one tie and a tree of about 1,100 buffers
  and inverters (1,096 in the base, 1,095 in the grade and 1,106 in the
  compact derivative, by the floorplan check's report on their routed
  designs; review XR-2); the released layouts keep it.
- Known weaknesses of the design are listed in `doc/design_review.rst`.

## Building and testing

The flow needs the tools listed in `tools/README.rst` and the sign-off
command `signoff`. Only `SIGNOFF PASS` counts as signed off.

The test command, which CI (`.ci/run`) runs on every landing, is:

    make check

It runs the model's self-checks, the testbench with its mutants and
coverage for every revision's RTL, the flow through placement with the
floorplan and spare checks, the equivalence proof of the placed netlists
and sign-off's early checks. It ends with a line that counts the passed and
failed steps, in about 18 minutes (39 steps in 1,082 s on a clean clone of
d3fc653 with an empty `HOME`, with the release 1.5 hand-off and a rebuild of
release 1.4 running beside it for about 12 of those minutes).

`make signoff` builds every revision from a clean checkout to GDS, runs the
project's own checks and the long testbench run, and runs the sign-off
command on each revision as soon as it is built, six at a time. The release
1.5 run took 3,385 s. `make handoff handoff_check` builds and reads back the hand-off
views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC) under
`build/handoff/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its scoreboard |
| `model/` | reference and throughput models, workload and case generators |
| `tests/` | generated cases (`tests/cases/`) and the checks run on every landing |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout scripts by stage, settings, hand-off views |
| `eco/` | the second stepping's ECO, and in `eco/floor/` the third revision's |
| `grade150/` | the speed grade, and in `grade150/m1/` its first metal stepping |
| `compact/` | the compact derivative's patches, settings and make include |
| `x16/` | the 512x16 derivative's RTL and bench patches, settings, design file and make include |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and open items |
| `runs/` | run records, the release record, pin tables, pictures |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
