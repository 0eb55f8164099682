# Seamark-DHC

Seamark-DHC is one channel of a wafer-inspection chip's die-to-die defect
classifier. It takes four pixels a beat from the stream hub, sends their
difference image to frame memory, builds a histogram of differences for each
segment and gray bin over a tile of 4,096 beats in eight 512x32 two-port
SRAMs, turns each finished histogram into dark and bright thresholds, and
classifies the difference image against them when the hub returns it two
tiles later. It is built flat as one level, `seamark_dhc`, on IHP SG13G2 at
120 MHz, in three revisions: the base; the second stepping's pin ECO
(`seamark_dhc_eco`), which moves the returning difference bus to the east end
of the south edge and takes 4.2 ns budgets on the wide buses; and the third
revision (`seamark_dhc_floor`), a functional ECO on the second stepping that
adds a programmable floor under each segment's thresholds. The speed grade
(`seamark_dhc_150`) is the third revision's function laid out anew from
synthesis for the chip's faster bin at 150 MHz, with the second stepping's
pins and budgets in the same die, its own patch on the stream handshakes
and 27 clusters of spare cells. Its first metal stepping
(`seamark_dhc_150_m1`) adds a read-only `REVISION` register from those
spares, on Metal1 to Metal3 alone. The compact derivative
(`seamark_dhc_compact`) is the grade's function with a `REVISION` register
of its own, laid out anew at 120 MHz for the chip's cost-reduced version in
a die a fifth smaller than the base's, with the second stepping's pins and
budgets and spare cells.

![Routed layout](runs/routed.png)

*Routed base without fill (release 1.0, commit 708de2e): the two SRAM stacks
with their channels at the west and east ends, the logic in the center
column, the wide buses on the south edge and the register and test pins on
the west edge. The ECOs' pictures are [runs/routed_eco.png](runs/routed_eco.png)
and [runs/routed_floor.png](runs/routed_floor.png) (recording run on commit
0a3e91c), the speed grade's with spares
[runs/routed_150.png](runs/routed_150.png) (a build of commit 65b74f2), and
the compact derivative's [runs/routed_compact.png](runs/routed_compact.png)
(a build of commit bcb6c32).*

## Release 1.4

Release 1.4 is commit 2552694: the base, the second stepping, the third
revision, the speed grade with spares, its first metal stepping and the
compact derivative. A clean checkout of it was built from the RTL to GDS and
signed off with the release bars by `make signoff SIGNOFF_FLAGS=--release`,
which builds the six revisions and runs each one's own checks and sign-off
side by side, two cores each: **SIGNOFF PASS** for `seamark_dhc` (30
checks), `seamark_dhc_eco` (31), `seamark_dhc_floor` (31), `seamark_dhc_150`
(31), `seamark_dhc_150_m1` (31) and `seamark_dhc_compact` (30)
([verdict lines](runs/signoff_release.txt)). The run took 2,698 s (45
minutes) with the machine's 15 cores to itself. Its record check holds the
derivative to its recording run on commit bcb6c32 and the other five to
theirs, and every recorded figure came out equal to the committed one in
[runs/signoff.csv](runs/signoff.csv). `signoff/pending` is empty.

The five earlier revisions' final DEF and netlists in this run are byte for
byte those of the release 1.3 run, so they are unchanged; the grade's and
the stepping's sources now carry the input stage's pending-pass assertion,
which synthesis leaves out. Releases 1.0 to 1.3 stay named below and build
from their own checkouts, but they meet only the lock of their own time:
beside today's lock, which holds the derivative's limits too, their
sign-off's `lock` check fails at once. A clean checkout of release 1.3
(43e6aa2) was built again after this run (`make final eco_final
floor_final g150_final m1_final`, 275 s), and its five revisions' final DEF
and netlists are byte for byte those of this run. `make handoff
handoff_check` on the release 1.4 checkout, after its `make signoff`, built
and read back the views of the six revisions in 673 s; the derivative's
flat slow setup is +0.715 ns, the others' as in release 1.3
([record](runs/handoff.rst)).

## Release 1.3

Release 1.3 is commit 43e6aa2: the base, the second stepping, the third
revision, the speed grade with spares and its first metal stepping. A clean
checkout of it was built from the RTL to GDS and signed off with the
release bars by `make signoff SIGNOFF_FLAGS=--release`, which builds the
five revisions and runs each one's own checks and sign-off side by side,
three cores each: **SIGNOFF PASS** for `seamark_dhc` (30 checks),
`seamark_dhc_eco` (31), `seamark_dhc_floor` (31), `seamark_dhc_150` (31)
and `seamark_dhc_150_m1` (31) ([verdict lines](runs/signoff_release.txt)).
The run took 1,939 s (32 minutes) with the machine's 15 cores to itself.
Its record check holds the three 120 MHz revisions to the recording run on
commit 0a3e91c, and the grade and its stepping to their recording run on
commit bcc3aa2 ([verdict lines](runs/signoff_record.txt)); every recorded
figure came out equal to the committed one in
[runs/signoff.csv](runs/signoff.csv). The release bars leave out the kit's
extra DRC rules for a design of over 10,000 cells; the recording runs ran
them, and they passed. `signoff/pending` is empty.

The base's, the second stepping's and the third revision's final DEF and
netlists in this run are byte for byte those of the release 1.2 run, so
the three released 120 MHz revisions are unchanged. Releases 1.0 to 1.2
stay named below. A clean checkout of release 1.2 (41b85c2) was built again
after this run (`make final eco_final floor_final g150_final`, 175 s), and
its four revisions' final DEF and netlists are byte for byte those of its
release run; its sign-off's `lock` check passes beside today's lock, whose
limits it already held. Its full sign-off was not run again.

## Release 1.2

Release 1.2 is commit 41b85c2: the base, the second stepping, the third
revision and the speed grade. A clean checkout of it was built from the RTL
to GDS and signed off with the release bars by
`make signoff SIGNOFF_FLAGS=--release`, which builds the four revisions and
runs each one's own checks and sign-off side by side, four cores each:
**SIGNOFF PASS** for `seamark_dhc` (30 checks), `seamark_dhc_eco`
(31 checks), `seamark_dhc_floor` (31 checks) and `seamark_dhc_150`
(31 checks) ([verdict lines](runs/signoff_release.txt)). That whole run took
1,657 s (28 minutes) with the machine's 15 cores to itself. Its record check
holds the three 120 MHz revisions to the recording run on commit 0a3e91c and
the speed grade to its recording run on commit 3eca08d
([verdict lines](runs/signoff_record.txt)); it passed for all four, and
every recorded figure came out equal to the committed one in
[runs/signoff.csv](runs/signoff.csv). The release bars leave out the kit's
extra DRC rules for a design of over 10,000 cells; both recording runs ran
them, and they passed. `signoff/pending` is empty.

Releases 1.0 and 1.1 stay named below. Clean checkouts of both were built
again on this machine after release 1.2's run (`make final gds eco_final
eco_gds`, with `floor_final floor_gds` for 1.1; 76 s and 134 s), and each
revision's final DEF and netlist are byte for byte those of the release 1.2
run. Their full sign-off was not run again: beside today's lock, which now
also holds the grade's limits (and, for 1.0, the third revision's bench
patch), both commits fail the `lock` check at once (`signoff run
signoff/seamark_dhc.toml --only lock`), since they predate those files.

## Release 1.1

Release 1.1 is commit 6d828f4. A clean checkout of it was built from the
RTL to GDS and signed off with the release bars (no open item allowed) by
`make signoff SIGNOFF_FLAGS=--release`, which builds the three revisions in
turn and runs their sign-offs side by side, each after the project's own
checks of its revision: **SIGNOFF PASS** for `seamark_dhc` (30 checks),
`seamark_dhc_eco` (31 checks) and `seamark_dhc_floor` (31 checks)
([verdict lines](runs/signoff_release.txt)). That whole run took 36
minutes on this machine's 15 cores, with five cores for each sign-off. The
release run's record check holds its figures to the recording run
(`--record`) of the three revisions on commit 0a3e91c, whose figures 6d828f4 committed to
[runs/signoff.csv](runs/signoff.csv)
([verdict lines](runs/signoff_record.txt)). The release bars leave out the
kit's extra DRC rules for a design of over 10,000 cells; the recording run
ran them, and they passed. `signoff/pending` is empty.

## Release 1.0

Release 1.0 is commit 708de2e, with the base and the second stepping; it
stays buildable as it was. Two clean checkouts of it, one for each revision,
gave **SIGNOFF PASS** with the release bars for `seamark_dhc` (30 checks)
and `seamark_dhc_eco` (31 checks)
([verdict lines](runs/signoff_release.txt)), against the recording runs on
commits 9d0756a (base) and 6a8095b (ECO).

## Targets and results, base

Every figure below is from the release run of commit 708de2e unless the row
names another.

| target | required | measured |
|---|---|---|
| core clock, slow corner with 5% OCV | 8.333 ns (120 MHz) | setup slack +1.410 ns (func), +1.332 ns (shift) |
| hold, every corner | met | +0.074 ns at the fast corner, +0.284 ns at the slow one ([record](runs/hold_fast.rst)) |
| register port, wide-bus ports | 11 ns and 3.3 ns budgets | met in both modes (sign-off `slack`, `sdc`) |
| throughput, sustained workload | at least 3,500 pixels per 1,000 cycles | 3,990 |
| defect latency | at most 5 cycles | 4 |
| threshold pass | at most 1,500 cycles | 732 |
| size | about 31,000 cells as placed; limits plan 48,600 | 34,610 placed without fill; 24,414 logic cells from synthesis ([specification, Size](doc/specification.rst)) |
| outline | die at most 3,730,000 um², aspect 1.7 to 1.9 | die 2,581.44 x 1,443.96 um (3,727,496 um², 1.79:1), core 2,561.28 x 1,421.28 um |
| utilization | 53% on the routed design | 52.98% (cells without fill and SRAMs over the core) |
| pins | wide buses south in bus order, register and test pins west | as required, east quarter of the south edge free (`make check_routed`) |
| scan | full scan, 8 chains | 7 chains of 1,020 or 1,021 flops on `clk`, 1 of 79 on `reg_clk`; every chain shifts; a scanned-in write does not survive leaving test mode with both resets (`make scan_check scan_exit_check`) |
| clock tree | SRAMs about 1 ns early at the slow corner | SRAMs lead by 0.99 ns (slow) and 0.38 ns (fast) by the flow's clock report; latency 1.88 ns, skew 0.207 ns, port skew 0.113 ns, clock slew 71 ps |
| static IR drop | 3% per rail (block designed for 1.5%) | 0.95 mV (0.079%) from the chip's feed rows, at 28.4 mW |
| routing | Metal1 to Metal5 | no overflow, 0 router, DRC and antenna violations; LVS clean |
| equivalence | the final netlist equals the RTL register by register | paired proof passes on the placed netlist (CI) and the final netlist ([record](runs/equivalence_paired.rst)) |
| mutants, coverage | 85% / 70% of mutants, 90% of lines and branches | 97% / 90% of mutants, 100% lines, 99.3% branches |

## Targets and results, second stepping (`seamark_dhc_eco`)

| target | required | measured |
|---|---|---|
| wide-bus budgets | 4.2 ns in and out | setup slack +0.921 ns (func), +1.332 ns (shift), slow corner |
| hold, every corner | met | +0.075 ns at the fast corner |
| moved pins | `dfr_*` at the east end of the south edge, reversed | from x = 2,292.96 um, `dfr_data[55]` to `dfr_data[0]`, then `dfr_ready`, `dfr_valid` ([pin table](runs/pins_seamark_dhc_eco.rst)) |
| frozen | clock tree, SRAMs, outline and every other pin unchanged | sign-off `frozen` passes against the base's routed DEF |
| changed cells | at most 1,500 added, removed, resized or moved | 140 (82 added, 0 removed, 0 resized, 58 moved) |
| equivalence | register by register with the frozen RTL, no retiming or merging | paired proof of the ECO's final netlist passes |
| static IR drop | 3% per rail | 1.93 mV at 28.7 mW |
| routing | Metal1 to Metal5 | 0 router, DRC and antenna violations; LVS clean |

## Targets and results, third revision (`seamark_dhc_floor`)

The third revision's figures are from the recording run on commit 0a3e91c
([verdict lines](runs/signoff_record.txt)), which the release run of
6d828f4 repeated within its record check, unless the row names
another run. The ECO and its trials are recorded in
[runs/floor_eco.rst](runs/floor_eco.rst).

| target | required | measured |
|---|---|---|
| threshold floors | `FLOOR0` to `FLOOR3`, the clamp of the specification's "Threshold floor" | every bench entry passes on the RTL and in sign-off's gate-level runs, with floor runs for registers, lock, resets, each segment, extremes, non-rising tables and the workload |
| workload | a floor chosen from the workload's noise | floor 9 (four standard deviations of the difference); flags on noise pixels from 1,995 to 1, on defect pixels from 468 to 457 of 557 (reference model, [record](runs/floor_workload.rst), commit 32be7e4); the bench's `workload_floor` run matches the model beat for beat |
| core clock and budgets | 8.333 ns, wide buses 4.2 ns | setup slack +0.543 ns (func), +1.289 ns (shift), slow corner |
| hold, every corner | met | +0.075 ns at the fast corner |
| throughput, latency, pass | as the second stepping | 3,990 pixels per 1,000 cycles, 4 cycles, 732 cycles |
| frozen | no clock cell added, moved or resized; SRAMs, pins, outline and ports unchanged | sign-off `frozen` passes against the second stepping's routed DEF, placement included; the 28 new flops are new sinks on 28 existing clock leaves, listed as exceptions |
| changed cells | at most 1,500 | 243 (243 added, 0 removed, 0 resized, 0 moved); 477 nets routed again |
| scan | new flops are scan flops in existing chains of their domain; every chain shifts | four new flops in each of the seven `clk` chains (1,024 or 1,025 flops), `reg_clk` chain unchanged (79); every chain shifts (`make floor_simulation_checks`) |
| equivalence | register by register with the patched RTL, scan off, no retiming or merging | paired proof of the final netlist passes (`make floor_equivalence`); sign-off `equiv` proves 7,251 of 7,251 registers against the patched RTL's synthesis; no `[[retimed]]` entry |
| static IR drop | 3% per rail | 1.94 mV at 28.9 mW |
| routing | Metal1 to Metal5 | 0 router, DRC and antenna violations; LVS clean |
| mutants, coverage | 85% / 70% of mutants, 90% of lines and branches | 96.7% / 90% of mutants, 100% lines, 99.4% branches |
| pins | the second stepping's | unchanged ([pin table](runs/pins_seamark_dhc_floor.rst)) |

## Targets and results, speed grade 150 MHz with spares (`seamark_dhc_150`)

The speed grade is the third revision's RTL with the grade's own patch on
the stream handshakes, laid out anew from synthesis at 6.667 ns with 27
spare clusters, the second stepping's pins and budgets, in the base's die
(specification, "Speed grade 150 MHz" and "Spares and the grade's first
metal stepping"). Sign-off figures are from the recording run on commit
bcc3aa2 ([verdict lines](runs/signoff_record.txt)); the flow's and
the hand-off's figures are from a build of commit 65b74f2, which a clean
checkout of bcc3aa2 repeated byte for byte. The closure by class, the
attempts and the spare check are in
[runs/g150_spares.rst](runs/g150_spares.rst); release 1.2's layout of the
grade, without spares, is in [runs/g150_layout.rst](runs/g150_layout.rst).

| target | required | measured |
|---|---|---|
| core clock, slow corner with 5% OCV | 6.667 ns (150 MHz) | setup slack +0.354 ns (func), +0.854 ns (shift) |
| hold, every corner | met | +0.095 ns at the fast corner (shift; +0.103 ns in func), +0.338 ns at the slow corner |
| returning handshake in the hand-off's flat timing | every path at +0.10 ns or more at the slow corner | worst flat path +0.128 ns; `dfr_valid` +0.751 ns, `dfr_data` +0.738 ns, `dfr_ready` out +0.990 ns (release 1.2: +0.001 ns on `dfr_valid` into `dfr_ready`) |
| wide-bus ports, register port, crossings | 4.2 ns and 11 ns budgets, `set_max_delay` at most 6.4 ns | met in both modes (sign-off `slack`, `sdc`, `exceptions`, `crossings`) |
| SRAM branch | leads the registers by about 1.5 ns at the slow corner | 1.501 ns at the slow corner and 0.601 ns at the fast one (flow's clock report) |
| throughput, sustained workload | at least 3,500 pixels per 1,000 cycles | 3,990 |
| defect latency | at most 5 cycles | 4 |
| threshold pass | at most 1,500 cycles | 732 |
| spare cells | about 1.5% of the logic cells, on a grid of about 250 um with more at the register file, classifier, table, ports and bank control, none in the channels | 27 clusters, 513 cells (378 gates and flops, 135 ties), 1.45% of the 35,441 logic cells; 350 um grid; farthest logic cell 760 to 804 um from a spare of its kind, at the channels' far ends (`make GRADE=150 check_spares`) |
| utilization | reported, not held | 53.45% with the spares, 53.29% without |
| outline and pins | the base's die, the second stepping's pins | die 2,581.44 x 1,443.96 um; sign-off `frozen` keeps the second stepping's ports, pin shapes and outline |
| size | limits plan 48,600 cells | 36,259 placed without fill, 24,957 logic cells from synthesis |
| clock tree | as built for 150 MHz | latency 2.41 ns, skew 0.174 ns, port skew 0.091 ns, clock slew 73 ps |
| power at 150 MHz | reported | 36.5 mW on the sustained workload (clock 8.8 mW, SRAMs 10.2 mW) |
| static IR drop | 3% per rail (36 mV; the block is designed for 18 mV) | 1.18 mV (0.098%) from the chip's feed rows |
| routing | Metal1 to Metal5 | no overflow, 0 router, DRC and antenna violations; LVS clean |
| scan | full scan, spare flops off the chains | 7 chains of 1,029 or 1,030 flops on `clk` and 1 of 79 on `reg_clk`, 27 spare flops on none; every chain shifts; a scanned-in write does not survive leaving test mode (`make g150_own_checks`) |
| equivalence | the final netlist equals the RTL register by register | paired proof of the final netlist against the grade's RTL passes, free spares left out; sign-off `equiv` against the grade's own synthesis |
| bench, mutants, coverage | the locked bench passes unchanged | all 12 bench entries pass on the RTL and in the gate-level runs; mutants 96.7% / 85%, with the three survivors of the third revision and one that no test can catch (`doc/design_review.rst`); coverage 100% lines, 99.4% branches |

## Targets and results, first metal stepping (`seamark_dhc_150_m1`)

The stepping adds `REVISION` at 0xFF (0x0000_9601: metal stepping 1,
grade 150 MHz) with the grade's spare cells and metal alone, by the
scripted ECO of `grade150/m1/` on the grade's routed database (run record
[runs/m1_stepping.rst](runs/m1_stepping.rst)). Sign-off figures are from
the recording run on commit bcc3aa2.

| target | required | measured |
|---|---|---|
| function | `REVISION` reads its code, a write is acknowledged and ignored, every earlier revision reads 0 | the locked bench with the third revision's and the stepping's patches passes, with the `revision` run; the same bench fails on the grade in nine runs (`register ff reads 00000000, expected 00009601`) |
| metal only | no cell added, removed, moved or resized; base layers, clock tree, ports, pins and outline as the grade's | sign-off `frozen` passes against the grade's final DEF (11 of 11 items); the flow finds 0 cells added, removed, resized or moved; sign-off's `cells_added` figure reads 1, because it counts cells with connections and the used high tie had none in the grade |
| spares used | free spares and ties found near the logic | 14 of 513: 4 NAND2, 3 NOR2, an AND2, 3 OR2, an inverter, a MUX2 and a high tie, from three clusters beside the register interface; three rounds, the first two leaving out four spares at which the router's check failed |
| nets rerouted | only the changed nets | 37 (sign-off `nets_rerouted`): 29 routed again and 8 address nets with a tap added; 36,139 other nets held |
| masks | changed masks named, the rest held | Metal1, Via1, Metal2, Via2 and Metal3 change; Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 and every base layer are the grade's (sign-off `frozen` layers) |
| core clock and hold | 6.667 ns at the slow corner, hold at both corners | setup +0.354 ns (func), +0.854 ns (shift); hold +0.095 ns at the fast corner, +0.339 ns at the slow one; the new paths lie in `reg_clk` |
| equivalence | the netlist equals the patched RTL register by register | paired proof passes (`make m1_own_checks`); sign-off `equiv` against the patched RTL's synthesis |
| routing, DRC, LVS, drop | as the grade | 0 router, DRC and antenna violations; LVS clean; 1.18 mV |
| power at 150 MHz | reported | 36.5 mW |
| mutants, coverage | as the grade | 96.7% / 85%, 100% lines, 99.4% branches |

## Targets and results, compact derivative (`seamark_dhc_compact`)

The derivative is the grade's RTL with its own `REVISION` code
(0x0001_7800), laid out anew from synthesis at 8.333 ns in a smaller die
with the second stepping's pins and constraints and spare cells
(specification, "Compact derivative"). Sign-off figures are from the
recording run on a clean checkout of commit bcb6c32
([verdict lines](runs/signoff_record.txt)); the flow's, the spare check's
and the hand-off's figures are from the same checkout. The floorplan trials
are in [runs/compact_floorplan.rst](runs/compact_floorplan.rst), the
closure by class and the power fix in
[runs/compact_closure.rst](runs/compact_closure.rst), and the pins in
[runs/pins_seamark_dhc_compact.rst](runs/pins_seamark_dhc_compact.rst).

| target | required | measured |
|---|---|---|
| die | at most 2,980,000 um², width to height 1.7 to 1.9 | 2,311.68 x 1,288.98 um: 2,979,709 um² (20.1% under the base's 3,727,496 um²), 1.79 |
| utilization | reported (planned about 66%) | 67.10% with the spares, 66.90% without (core 2,291.52 x 1,266.30 um) |
| core clock, slow corner with 5% OCV | 8.333 ns (120 MHz) | setup slack +0.881 ns (func), +1.589 ns (shift) |
| hold, every corner | met | +0.096 ns at the fast corner in func, +0.059 ns in shift; +0.326 ns at the slow corner in func, +0.217 ns in shift |
| hand-off's flat timing | every path at +0.10 ns or more at the slow corner | worst flat path +0.715 ns (input ports +1.702 ns, output ports +2.365 ns), hold +0.277 ns; at the fast corner hold +0.084 ns; the Liberty model within 0.032 ns of it at the ports |
| wide-bus ports, register port, crossings | 4.2 ns and 11 ns budgets, `set_max_delay` at most 8.0 ns | met in both modes (sign-off `slack`, `sdc`, `exceptions`, `crossings`) |
| SRAM branch | leads the registers by about 1 ns at the slow corner | 0.976 ns at the slow corner and 0.400 ns at the fast one (flow's clock report) |
| power at 120 MHz | at most 29.0 mW on the sustained workload | 28.22 mW: clock network 5.59, sequential 11.40, combinational 2.98, SRAMs 8.25, leakage 0.012 (third revision: 28.89 mW, of it 6.59, 11.12, 2.92, 8.25, 0.012) |
| static IR drop | 3% per rail (36 mV; the block is designed for 18 mV) | 0.94 mV (0.078%) from the chip's feed rows |
| throughput, sustained workload | at least 3,500 pixels per 1,000 cycles | 3,990 |
| defect latency | at most 5 cycles | 4 |
| threshold pass | at most 1,500 cycles | 732 |
| spare cells | about 1.5% of the logic cells on a grid scaled to the die, off the tree and the chains, none in the channels | 26 clusters, 494 cells (364 gates and flops, 130 ties), 1.37% of the 35,939 logic cells; 310 um grid; farthest logic cell 765 to 810 um from a spare of its kind, at the channels' far ends (`make GRADE=compact check_spares`) |
| pins | the second stepping's order on the south and west edges | 226 south pins on Metal2 (3.84 um pitch, the returning bus reversed at the east end), 95 west pins on Metal3; the floorplan check holds the order |
| size | limits plan 48,600 cells | 36,435 placed without fill, 24,777 logic cells from synthesis |
| clock tree | as built for 120 MHz | latency 2.03 ns, skew 0.251 ns, port skew 0.126 ns, clock slew 104 ps; leaves aim at 0.2 ns |
| routing | Metal1 to Metal5 | 0 router, DRC and antenna violations; LVS clean; global routes with one or two edges one track over the derated capacity let through (see below) |
| scan | full scan, spare flops off the chains | 7 chains of 1,029 or 1,030 flops on `clk` and 1 of 79 on `reg_clk`, 26 spare flops on none; every chain shifts; a scanned-in write does not survive leaving test mode (`make compact_own_checks`) |
| equivalence | the final netlist equals the RTL register by register | paired proof of the final netlist against the derivative's RTL passes; sign-off `equiv` against its own synthesis |
| bench, mutants, coverage | the locked bench with the third revision's patch and a `REVISION` patch | all 12 bench entries pass on the RTL and in the gate-level runs, with the `revision` run; the same bench fails on the grade (`REVISION reads 00000000`) and on the stepping (`00009601`); mutants 96.7% / 85% with the grade's four survivors; coverage 100% lines, 99.4% branches |

## Not done, and what to know

- Sign-off's own `rtl` check still rests 26 of its compare points (the bin
  counts; 24,290 in the base, 24,374 in the third revision) on 20,000
  random cycles, as it says in a note; the project's paired proof decides
  them.
- The density rules are not part of the block's sign-off. The block carries
  no metal or active fill: the chip's fill step runs over the finished chip
  and must cover the block, and the chip then runs the density rules. On the
  block alone they fail by design, every layer but GatPoly under its minimum
  ([record](runs/density.rst), integration notes "Metal fill and density").
- The mutants check counts two control mutants as survivors: `IN_TILES`
  bit 10, which only the long `tile_count` run reaches (it kills it, in
  `make signoff`), and the input stage's discard on the enable's fall,
  which no port can show, and one mutant of the general draw, which turns
  the SRAM clear into a write-through that no port shows (arguments in
  `doc/design_review.rst`). The scores pass their bars (97% and 90%). The
  third revision's draw gives the same three survivors and none in the
  floor logic; four hand-made faults of the floor logic each failed a floor
  run.
- The third revision's workload figures of 1 and 457 flagged pixels are the
  reference model's. The bench checks that the RTL gives exactly the
  model's defect beats, so it gives the same counts, but the counts are not
  measured at the ports by a run of their own.
- Only the grade's first metal stepping and the compact derivative have a
  revision register (0x0000_9601 and 0x0001_7800). The base, the second
  stepping, the third revision and the grade read 0 at 0xFF, so software
  tells the third revision from the second stepping only by writing a
  `FLOOR` register and reading it back, and cannot tell the grade from the
  120 MHz revisions by a register (review SR-10).
- The compact derivative starts detailed routing from global routes that
  leave one or two gcell edges one track over the router's derated
  capacity at the west stack's inner corner, where the register file's
  wires turn north in the shorter south band. The flow lets up to four such
  edges through for this revision alone (every other revision lets none
  through); detailed routing closes them with no violation, and the
  sign-off's routing, DRC and LVS checks pass. Some twenty placement and
  floorplan trials, the design review's proposal among them, did not
  remove them ([record](runs/compact_floorplan.rst), review CR-2).
- The compact derivative's register tree aims at a 0.2 ns slew at the
  registers, not the libraries' 0.09 ns; that took its power from 30.08 to
  28.22 mW, under the 29.0 mW limit ([record](runs/compact_closure.rst)).
  Its sequential power is 0.28 mW over the third revision's, from the
  grade's RTL patch on the handshakes.
- Releases 1.0 to 1.3 meet only the lock of their own time: beside today's
  lock, which holds the compact derivative's limits too, their sign-off's
  `lock` check fails at once. Their builds are unchanged.
- The third revision's own flow reads about 0.3 ns more setup slack than
  sign-off, which scales the slow corner's capacitance by 1.12; the ECO was
  closed against sign-off's `slack` check (run record "Functional ECO:
  threshold floors on the second stepping").
- The hand-off SPEFs of the slow and fast corners are scaled from the
  nominal extraction, because the kit's rules hold one model.
- The grade's hand-off flat timing keeps +0.128 ns on its worst path and
  over +0.7 ns on the returning handshake, against +0.001 ns in release 1.2
  ([record](runs/g150_spares.rst)). The margin came from the grade's RTL
  patch on the three stream handshakes and a routed repair on sign-off's
  scaled capacitance; the hand-off SPEFs are still scaled from one
  extraction.
- The channels between a stack's SRAMs hold no spares, as planned, so a
  change at a bank's far end takes a spare up to about 800 um away (review
  SR-7).
- The grade's, the stepping's and the derivative's mutants checks count
  one more survivor than the third revision's, the input stage's
  idle-cycle first-beat term, which no test can catch, since the pending
  pass count is at most 1 whenever the next beat is not a tile's first
  (argument in `doc/design_review.rst`). That bound is now an assertion in
  the grade's input stage, checked in every bench run on the RTL of the
  three, and `make invariant_check_bad` shows it failing on a copy with two
  faults that break it, where the bench alone passes; the mutant stays a
  survivor, because sign-off's mutants check reads the RTL without
  assertions.
- Sign-off's `cells_added` figure of the stepping reads 1 though no cell
  was added: it counts cells with connections, and the high tie that the
  stepping uses had none in the grade. Its `base_layers` item finds 0
  changes.
- The speed grade runs the SRAM at 6.667 ns, just over its 6.56 ns access
  at the slow corner. Neither the SRAM's datasheet nor its Liberty views
  give a minimum cycle time, so no run here checks it (review GR-4). The
  synchronizers' mean time between failures at 150 MHz is not derived,
  because the kit gives no resolution time constant (GR-8).
- The grade's RTL is the third revision's with the grade's own patch
  (`grade150/rtl.patch`), so its bench, mutants and coverage run on that
  RTL in CI and in sign-off; the stepping's run on the grade's RTL with the
  stepping's patch.
- Known weaknesses of the design are listed in `doc/design_review.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with floorplan, clocking, the sustained workload, the threshold floor, the speed grade, its spares and metal stepping, the compact derivative, and the verification runs), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench and its reference scoreboard |
| `model/` | the bit-exact reference model, the scheduler throughput model, the workload generator and the case generator |
| `tests/` | generated cases (`tests/cases/`, rebuilt by `model/make_cases.py`) and the checks run on every landing |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the layout scripts by stage, `config.mk` with the sizes and settings, and the hand-off views |
| `eco/` | the second stepping's ECO: its scripts on the base's routed database, its constraints and make include; `eco/floor/` the third revision's RTL, bench and model patches, its functional patch, its scripts on the second stepping's routed database, design file and make include |
| `scripts/` | the project's own checks: floorplan and scan targets, spare cells, scan shift and scan exit, four-state simulation, pin tables |
| `grade150/` | the speed grade 150 MHz: its RTL patch, the input stage's pending-pass assertion, settings over the flow's, constraints by mode, design file and make include; `grade150/m1/` its first metal stepping: RTL and bench patches, the ECO's scripts, design file and make include |
| `compact/` | the compact derivative: its RTL and bench patches, settings over the grade's, design file and make include (its constraints are the second stepping's, in `eco/`) |
| `signoff/` | sign-off configurations of the six revisions, the locked limits, the second stepping's limits and the open items |
| `runs/` | records of the runs that decided something, pin tables, pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The flow needs the tools listed in `tools/README.rst` and the sign-off
command `signoff`, which judges the design; only `SIGNOFF PASS` counts as
signed off. `make signoff` builds the base from a clean checkout to GDS,
stage by stage (synthesis, floorplan, grid, placement, clock trees, routing,
repair, fill, GDS), with a database under `build/` after each stage, then the
second stepping's ECO on the base's routed database (pin move and
repeaters, routing, repair, fill, GDS), then the third revision: the patched
copy of the RTL, bench and model under `build/floor/src`, its synthesis, and
its ECO on the second stepping's routed database (patch cells, clock leaves
and scan chains, routing, repair, fill, GDS). Beside them it builds the
speed grade from the same patched RTL with the grade's own patch: its
synthesis at 6.667 ns and the base's stages with `grade150/config.mk`, spare
cells included, in a sub-make under `build/g150/` (`make g150_final`), and
then the grade's first metal stepping on the grade's routed database under
`build/m1/` (`make m1_final`: the patched copy, the spare rounds, routing
with every other wire held, the checks and GDS), and the compact
derivative from the grade's patched RTL with its own patch: its synthesis
at 8.333 ns and the base's stages with `grade150/config.mk` and
`compact/config.mk` in a sub-make under `build/compact/` (`make
compact_final`). A stage reruns only when the content of its inputs
changes. It runs the project's own checks on each revision and the long
testbench run, and the sign-off command on each revision as soon as that
revision is built, the six side by side with two cores each
(`SIGNOFF_JOBS`, `SIGNOFF_CORES`). The release run of release 1.4 (commit
2552694, six revisions with two cores each) took 2,698 s (45 minutes) with
the machine to itself, and the derivative's recording run, alone with
eight cores, 1,879 s with its build. The release run of release 1.3 (commit
43e6aa2, five revisions with three cores each) took 1,939 s (32 minutes)
with the machine to itself. The release run of release 1.2 (commit
41b85c2, four revisions with four cores each) took 1,657 s (28 minutes) with
the machine to itself: the four builds ended 2 to 3.5 minutes after the
start, and each sign-off took 23 to 24 minutes, its mutants check the last
to end (1,386 to 1,446 s into it) after gate-level simulation (1,188 to
1,278 s). The release run of release 1.1 (commit 6d828f4, three revisions
with five cores each) took 36 minutes with the machine to itself, and its
recording run on 0a3e91c 67 minutes, with the kit's extra DRC rules and a
CI run beside it for 16 minutes. The speed grade's recording run on
3eca08d took 57 minutes alone: 5 minutes of build and 52 of sign-off, of
which the mutants (52 minutes from the start of the sign-off), gate-level
simulation (45) and DRC (50) were the last checks to end, beside other
layout runs on the machine. The time of `make signoff` is that of the
slowest chain of one revision's build and sign-off, and a sign-off's time
is mostly its mutants, gate-level and DRC checks, which share the cores
given to it; the rest of the machine's load stretches them. The 52 minutes
that a clean checkout of de394f9 took on 15 cores, against the 36 of the
release 1.1 run, fall within that spread; no log of that run is here to
say what shared the machine.
`make handoff handoff_check` builds and reads back the hand-off views of the
six revisions (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC)
under `build/handoff/`; on the release 1.4 checkout, after `make signoff`,
it took 673 s for the six revisions ([record](runs/handoff.rst)).

The test command, which CI runs on every landing, is:

    make check

It runs the model's self-checks, checks the generated cases against their
generator, runs the testbench with its mutants and coverage through
`signoff run --only lock,design,bench,mutants,coverage`, does the same for
the third revision on its patched copy (with the patched model's checks)
and for the speed grade's and the compact derivative's RTL, runs the
stepping's bench and the grade's pending-pass assertion in its workload
run, runs the flow through placement for the base, the grade and the
derivative, the floorplan and spare checks, the register-by-register
equivalence proof of the placed netlists and `signoff run --early` on the
placed designs and on the stepping's synthesized netlist. Each of the project's own checks is also shown to
fail on a bad input. It ends with a line that counts the passed and failed
steps, in 14 to 18 minutes (816 s for 31 steps on a clean clone of 6fff3ff
and 1,047 s on one of 4e41603, each with an empty `HOME` and the machine to
itself; the four runs of bench, mutants and coverage take 169 to 200 s
each in the slower run).
