Releases
========

A release of Seamark-DHC is a commit of which clean checkouts were built
from the RTL to GDS and signed off with the release bars (``--release``).
This record keeps each release's runs and each revision's table of targets
and results, every figure with the run that measured it. The README carries
the summary table.

Release 1.5
-----------

Release 1.5 is commit df519cf: the base, the second stepping, the third
revision, the speed grade with spares, its first metal stepping, the compact
derivative and the 512x16 derivative. A clean checkout of it was built from
the RTL to GDS and signed off with the release bars by ``make signoff
SIGNOFF_FLAGS=--release``, which builds the seven revisions and runs each
one's own checks and sign-off six at a time, two cores each: **SIGNOFF
PASS** for ``seamark_dhc`` (30 checks), ``seamark_dhc_eco`` (31),
``seamark_dhc_floor`` (31), ``seamark_dhc_150`` (31), ``seamark_dhc_150_m1``
(31), ``seamark_dhc_compact`` (30) and ``seamark_dhc_x16`` (30)
(`verdict lines <signoff_release.txt>`__). The run took 3,385 s (56
minutes) with the machine's 15 cores to itself. Its record check holds the
512x16 derivative to its recording run on commit b728631 and the other six
to theirs, and every recorded figure came out equal to the committed one in
`runs/signoff.csv <signoff.csv>`__. ``signoff/pending`` is empty.

Earlier attempts did not complete. One on commit bf815dc was stopped to
take in the design review's fixes. On commit 2bc3f42 the grade's chains had
changed with the wider chain-end trace, so its layout differed from release
1.4's and its record check failed on setup slack (+0.211 ns against
+0.354 ns); the serpentine order now keeps the buffers-only trace. On
commit 7b7565a, with all seven revisions at once, the grade's sign-off was
killed when the machine ran out of memory, so the release now runs six at
a time. A first run on df519cf ended when the disk filled with the clean
checkouts of earlier runs.

The six earlier revisions' final DEF and netlists in this run are byte for
byte those of release 1.4. A clean checkout of release 1.4 (2552694) was
built again after this run (``make final eco_final floor_final g150_final
m1_final compact_final``, 370 s), and its six revisions' final DEF and
netlists are byte for byte those of this run, so releases 1.0 to 1.4 stay
buildable as recorded below; like releases 1.0 to 1.3, release 1.4 now
meets only the lock of its own time, since today's lock holds the 512x16
derivative's limits too. ``make handoff handoff_check`` on this checkout,
after its ``make signoff``, built and read back the views of the seven
revisions in 691 s. The 512x16 derivative's flat slow setup is +1.569 ns,
the others' as in release 1.4 (`record <handoff.rst>`__).

Release 1.4
-----------

Release 1.4 is commit 2552694: the base, the second stepping, the third
revision, the speed grade with spares, its first metal stepping and the
compact derivative. A clean checkout of it was built from the RTL to GDS and
signed off with the release bars by ``make signoff SIGNOFF_FLAGS=--release``,
which builds the six revisions and runs each one's own checks and sign-off
side by side, two cores each: **SIGNOFF PASS** for ``seamark_dhc`` (30
checks), ``seamark_dhc_eco`` (31), ``seamark_dhc_floor`` (31), ``seamark_dhc_150``
(31), ``seamark_dhc_150_m1`` (31) and ``seamark_dhc_compact`` (30)
(`verdict lines <signoff_release.txt>`__). The run took 2,698 s (45
minutes) with the machine's 15 cores to itself. Its record check holds the
derivative to its recording run on commit bcb6c32 and the other five to
theirs, and every recorded figure came out equal to the committed one in
`runs/signoff.csv <signoff.csv>`__. ``signoff/pending`` is empty.

The five earlier revisions' final DEF and netlists in this run are byte for
byte those of the release 1.3 run, so they are unchanged. The grade's and
the stepping's sources now carry the input stage's pending-pass assertion,
which synthesis leaves out. Releases 1.0 to 1.3 stay named below and build
from their own checkouts, but they meet only the lock of their own time:
beside today's lock, which holds the derivative's limits too, their
sign-off's ``lock`` check fails at once. A clean checkout of release 1.3
(43e6aa2) was built again after this run (``make final eco_final
floor_final g150_final m1_final``, 275 s), and its five revisions' final DEF
and netlists are byte for byte those of this run. ``make handoff
handoff_check`` on the release 1.4 checkout, after its ``make signoff``, built
and read back the views of the six revisions in 673 s. The derivative's
flat slow setup is +0.715 ns, the others' as in release 1.3
(`record <handoff.rst>`__).

Release 1.3
-----------

Release 1.3 is commit 43e6aa2: the base, the second stepping, the third
revision, the speed grade with spares and its first metal stepping. A clean
checkout of it was built from the RTL to GDS and signed off with the
release bars by ``make signoff SIGNOFF_FLAGS=--release``, which builds the
five revisions and runs each one's own checks and sign-off side by side,
three cores each: **SIGNOFF PASS** for ``seamark_dhc`` (30 checks),
``seamark_dhc_eco`` (31), ``seamark_dhc_floor`` (31), ``seamark_dhc_150`` (31)
and ``seamark_dhc_150_m1`` (31) (`verdict lines <signoff_release.txt>`__).
The run took 1,939 s (32 minutes) with the machine's 15 cores to itself.
Its record check holds the three 120 MHz revisions to the recording run on
commit 0a3e91c, and the grade and its stepping to their recording run on
commit bcc3aa2 (`verdict lines <signoff_record.txt>`__). Every recorded
figure came out equal to the committed one in
`runs/signoff.csv <signoff.csv>`__. The release bars leave out the kit's
extra DRC rules for a design of over 10,000 cells. The recording runs ran
them, and they passed. ``signoff/pending`` is empty.

The base's, the second stepping's and the third revision's final DEF and
netlists in this run are byte for byte those of the release 1.2 run, so
the three released 120 MHz revisions are unchanged. Releases 1.0 to 1.2
stay named below. A clean checkout of release 1.2 (41b85c2) was built again
after this run (``make final eco_final floor_final g150_final``, 175 s), and
its four revisions' final DEF and netlists are byte for byte those of its
release run. Its sign-off's ``lock`` check passes beside today's lock, whose
limits it already held. Its full sign-off was not run again.

Release 1.2
-----------

Release 1.2 is commit 41b85c2: the base, the second stepping, the third
revision and the speed grade. A clean checkout of it was built from the RTL
to GDS and signed off with the release bars by
``make signoff SIGNOFF_FLAGS=--release``, which builds the four revisions and
runs each one's own checks and sign-off side by side, four cores each:
**SIGNOFF PASS** for ``seamark_dhc`` (30 checks), ``seamark_dhc_eco``
(31 checks), ``seamark_dhc_floor`` (31 checks) and ``seamark_dhc_150``
(31 checks) (`verdict lines <signoff_release.txt>`__). That whole run took
1,657 s (28 minutes) with the machine's 15 cores to itself. Its record check
holds the three 120 MHz revisions to the recording run on commit 0a3e91c and
the speed grade to its recording run on commit 3eca08d
(`verdict lines <signoff_record.txt>`__). It passed for all four, and
every recorded figure came out equal to the committed one in
`runs/signoff.csv <signoff.csv>`__. The release bars leave out the kit's
extra DRC rules for a design of over 10,000 cells. Both recording runs ran
them, and they passed. ``signoff/pending`` is empty.

Releases 1.0 and 1.1 stay named below. Clean checkouts of both were built
again on this machine after release 1.2's run (``make final gds eco_final
eco_gds``, with ``floor_final floor_gds`` for 1.1; 76 s and 134 s), and each
revision's final DEF and netlist are byte for byte those of the release 1.2
run. Their full sign-off was not run again: beside today's lock, which now
also holds the grade's limits (and, for 1.0, the third revision's bench
patch), both commits fail the ``lock`` check at once (``signoff run
signoff/seamark_dhc.toml --only lock``), since they predate those files.

Release 1.1
-----------

Release 1.1 is commit 6d828f4. A clean checkout of it was built from the
RTL to GDS and signed off with the release bars (no open item allowed) by
``make signoff SIGNOFF_FLAGS=--release``, which builds the three revisions in
turn and runs their sign-offs side by side, each after the project's own
checks of its revision: **SIGNOFF PASS** for ``seamark_dhc`` (30 checks),
``seamark_dhc_eco`` (31 checks) and ``seamark_dhc_floor`` (31 checks)
(`verdict lines <signoff_release.txt>`__). That whole run took 36
minutes on this machine's 15 cores, with five cores for each sign-off. The
release run's record check holds its figures to the recording run
(``--record``) of the three revisions on commit 0a3e91c, whose figures 6d828f4 committed to
`runs/signoff.csv <signoff.csv>`__
(`verdict lines <signoff_record.txt>`__). The release bars leave out the
kit's extra DRC rules for a design of over 10,000 cells. The recording run
ran them, and they passed. ``signoff/pending`` is empty.

Release 1.0
-----------

Release 1.0 is commit 708de2e, with the base and the second stepping. It
stays buildable as it was. Two clean checkouts of it, one for each revision,
gave **SIGNOFF PASS** with the release bars for ``seamark_dhc`` (30 checks)
and ``seamark_dhc_eco`` (31 checks)
(`verdict lines <signoff_release.txt>`__), against the recording runs on
commits 9d0756a (base) and 6a8095b (ECO).

Targets and results, base
-------------------------

Every figure below is from the release run of commit 708de2e unless the row
names another.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - target
     - required
     - measured
   * - core clock, slow corner with 5% OCV
     - 8.333 ns (120 MHz)
     - setup slack +1.410 ns (func), +1.332 ns (shift)
   * - hold, every corner
     - met
     - +0.074 ns at the fast corner, +0.284 ns at the slow one (`record <hold_fast.rst>`__)
   * - register port, wide-bus ports
     - 11 ns and 3.3 ns budgets
     - met in both modes (sign-off ``slack``, ``sdc``)
   * - throughput, sustained workload
     - at least 3,500 pixels per 1,000 cycles
     - 3,990
   * - defect latency
     - at most 5 cycles
     - 4
   * - threshold pass
     - at most 1,500 cycles
     - 732
   * - size
     - about 31,000 cells as placed; limits plan 48,600
     - 34,610 placed without fill; 24,414 logic cells from synthesis (`specification, Size <../doc/specification.rst>`__)
   * - outline
     - die at most 3,730,000 um², aspect 1.7 to 1.9
     - die 2,581.44 x 1,443.96 um (3,727,496 um², 1.79:1), core 2,561.28 x 1,421.28 um
   * - utilization
     - 53% on the routed design
     - 52.98% (cells without fill and SRAMs over the core)
   * - pins
     - wide buses south in bus order, register and test pins west
     - as required, east quarter of the south edge free (``make check_routed``)
   * - scan
     - full scan, 8 chains
     - 7 chains of 1,020 or 1,021 flops on ``clk``, 1 of 79 on ``reg_clk``; every chain shifts; a scanned-in write does not survive leaving test mode with both resets (``make scan_check scan_exit_check``)
   * - clock tree
     - SRAMs about 1 ns early at the slow corner
     - SRAMs lead by 0.99 ns (slow) and 0.38 ns (fast) by the flow's clock report; latency 1.88 ns, skew 0.207 ns, port skew 0.113 ns, clock slew 71 ps
   * - static IR drop
     - 3% per rail (block designed for 1.5%)
     - 0.95 mV (0.079%) from the chip's feed rows, at 28.4 mW
   * - routing
     - Metal1 to Metal5
     - no overflow, 0 router, DRC and antenna violations; LVS clean
   * - equivalence
     - the final netlist equals the RTL register by register
     - paired proof passes on the placed netlist (CI) and the final netlist (`record <equivalence_paired.rst>`__)
   * - mutants, coverage
     - 85% / 70% of mutants, 90% of lines and branches
     - 97% / 90% of mutants, 100% lines, 99.3% branches

Targets and results, second stepping (``seamark_dhc_eco``)
----------------------------------------------------------

The second stepping's figures, like the base's, are from the release run of
commit 708de2e.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - target
     - required
     - measured
   * - wide-bus budgets
     - 4.2 ns in and out
     - setup slack +0.921 ns (func), +1.332 ns (shift), slow corner
   * - hold, every corner
     - met
     - +0.075 ns at the fast corner
   * - moved pins
     - ``dfr_*`` at the east end of the south edge, reversed
     - from x = 2,292.96 um, ``dfr_data[55]`` to ``dfr_data[0]``, then ``dfr_ready``, ``dfr_valid`` (`pin table <pins_seamark_dhc_eco.rst>`__)
   * - frozen
     - clock tree, SRAMs, outline and every other pin unchanged
     - sign-off ``frozen`` passes against the base's routed DEF
   * - changed cells
     - at most 1,500 added, removed, resized or moved
     - 140 (82 added, 0 removed, 0 resized, 58 moved)
   * - equivalence
     - register by register with the frozen RTL, no retiming or merging
     - paired proof of the ECO's final netlist passes
   * - static IR drop
     - 3% per rail
     - 1.93 mV at 28.7 mW
   * - routing
     - Metal1 to Metal5
     - 0 router, DRC and antenna violations; LVS clean

Targets and results, third revision (``seamark_dhc_floor``)
-----------------------------------------------------------

The third revision's figures are from the recording run on commit 0a3e91c
(`verdict lines <signoff_record.txt>`__), which the release run of
6d828f4 repeated within its record check, unless the row names
another run. The ECO and its trials are recorded in
`runs/floor_eco.rst <floor_eco.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - target
     - required
     - measured
   * - threshold floors
     - ``FLOOR0`` to ``FLOOR3``, the clamp of the specification's "Threshold floor"
     - every bench entry passes on the RTL and in sign-off's gate-level runs, with floor runs for registers, lock, resets, each segment, extremes, non-rising tables and the workload
   * - workload
     - a floor chosen from the workload's noise
     - floor 9 (four standard deviations of the difference); flags on noise pixels from 1,995 to 1, on defect pixels from 468 to 457 of 557 (reference model, `record <floor_workload.rst>`__, commit 32be7e4); the bench's ``workload_floor`` run matches the model beat for beat
   * - core clock and budgets
     - 8.333 ns, wide buses 4.2 ns
     - setup slack +0.543 ns (func), +1.289 ns (shift), slow corner
   * - hold, every corner
     - met
     - +0.075 ns at the fast corner
   * - throughput, latency, pass
     - as the second stepping
     - 3,990 pixels per 1,000 cycles, 4 cycles, 732 cycles
   * - frozen
     - no clock cell added, moved or resized; SRAMs, pins, outline and ports unchanged
     - sign-off ``frozen`` passes against the second stepping's routed DEF, placement included; the 28 new flops are new sinks on 28 existing clock leaves, listed as exceptions
   * - changed cells
     - at most 1,500
     - 243 (243 added, 0 removed, 0 resized, 0 moved); 477 nets routed again
   * - scan
     - new flops are scan flops in existing chains of their domain; every chain shifts
     - four new flops in each of the seven ``clk`` chains (1,024 or 1,025 flops), ``reg_clk`` chain unchanged (79); every chain shifts (``make floor_simulation_checks``)
   * - equivalence
     - register by register with the patched RTL, scan off, no retiming or merging
     - paired proof of the final netlist passes (``make floor_equivalence``); sign-off ``equiv`` proves 7,251 of 7,251 registers against the patched RTL's synthesis; no ``[[retimed]]`` entry
   * - static IR drop
     - 3% per rail
     - 1.94 mV at 28.9 mW
   * - routing
     - Metal1 to Metal5
     - 0 router, DRC and antenna violations; LVS clean
   * - mutants, coverage
     - 85% / 70% of mutants, 90% of lines and branches
     - 96.7% / 90% of mutants, 100% lines, 99.4% branches
   * - pins
     - the second stepping's
     - unchanged (`pin table <pins_seamark_dhc_floor.rst>`__)

Targets and results, speed grade 150 MHz with spares (``seamark_dhc_150``)
--------------------------------------------------------------------------

The speed grade is the third revision's RTL with the grade's own patch on
the stream handshakes, laid out anew from synthesis at 6.667 ns with 27
spare clusters, the second stepping's pins and budgets, in the base's die
(specification, "Speed grade 150 MHz" and "Spares and the grade's first
metal stepping"). Sign-off figures are from the recording run on commit
bcc3aa2 (`verdict lines <signoff_record.txt>`__). The flow's and
the hand-off's figures are from a build of commit 65b74f2, which a clean
checkout of bcc3aa2 repeated byte for byte. The closure by class, the
attempts and the spare check are in
`runs/g150_spares.rst <g150_spares.rst>`__. Release 1.2's layout of the
grade, without spares, is in `runs/g150_layout.rst <g150_layout.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - target
     - required
     - measured
   * - core clock, slow corner with 5% OCV
     - 6.667 ns (150 MHz)
     - setup slack +0.354 ns (func), +0.854 ns (shift)
   * - hold, every corner
     - met
     - +0.095 ns at the fast corner (shift; +0.103 ns in func), +0.338 ns at the slow corner
   * - returning handshake in the hand-off's flat timing
     - every path at +0.10 ns or more at the slow corner
     - worst flat path +0.128 ns; ``dfr_valid`` +0.751 ns, ``dfr_data`` +0.738 ns, ``dfr_ready`` out +0.990 ns (release 1.2: +0.001 ns on ``dfr_valid`` into ``dfr_ready``)
   * - wide-bus ports, register port, crossings
     - 4.2 ns and 11 ns budgets, ``set_max_delay`` at most 6.4 ns
     - met in both modes (sign-off ``slack``, ``sdc``, ``exceptions``, ``crossings``)
   * - SRAM branch
     - leads the registers by about 1.5 ns at the slow corner
     - 1.501 ns at the slow corner and 0.601 ns at the fast one (flow's clock report)
   * - throughput, sustained workload
     - at least 3,500 pixels per 1,000 cycles
     - 3,990
   * - defect latency
     - at most 5 cycles
     - 4
   * - threshold pass
     - at most 1,500 cycles
     - 732
   * - spare cells
     - about 1.5% of the logic cells, on a grid of about 250 um with more at the register file, classifier, table, ports and bank control, none in the channels
     - 27 clusters, 513 cells (378 gates and flops, 135 ties), 1.45% of the 35,441 logic cells; 350 um grid; farthest logic cell 760 to 804 um from a spare of its kind, at the channels' far ends (``make GRADE=150 check_spares``)
   * - utilization
     - reported, not held
     - 53.45% with the spares, 53.29% without
   * - outline and pins
     - the base's die, the second stepping's pins
     - die 2,581.44 x 1,443.96 um; sign-off ``frozen`` keeps the second stepping's ports, pin shapes and outline
   * - size
     - limits plan 48,600 cells
     - 36,259 placed without fill, 24,957 logic cells from synthesis
   * - clock tree
     - as built for 150 MHz
     - latency 2.41 ns, skew 0.174 ns, port skew 0.091 ns, clock slew 73 ps
   * - power at 150 MHz
     - reported
     - 36.5 mW on the sustained workload (clock 8.8 mW, SRAMs 10.2 mW)
   * - static IR drop
     - 3% per rail (36 mV; the block is designed for 18 mV)
     - 1.18 mV (0.098%) from the chip's feed rows
   * - routing
     - Metal1 to Metal5
     - no overflow, 0 router, DRC and antenna violations; LVS clean
   * - scan
     - full scan, spare flops off the chains
     - 7 chains of 1,029 or 1,030 flops on ``clk`` and 1 of 79 on ``reg_clk``, 27 spare flops on none; every chain shifts; a scanned-in write does not survive leaving test mode (``make g150_own_checks``)
   * - equivalence
     - the final netlist equals the RTL register by register
     - paired proof of the final netlist against the grade's RTL passes, free spares left out; sign-off ``equiv`` against the grade's own synthesis
   * - bench, mutants, coverage
     - the locked bench passes unchanged
     - all 12 bench entries pass on the RTL and in the gate-level runs; mutants 96.7% / 85%, with the three survivors of the third revision and one that no test can catch (``doc/design_review.rst``); coverage 100% lines, 99.4% branches

Targets and results, first metal stepping (``seamark_dhc_150_m1``)
------------------------------------------------------------------

The stepping adds ``REVISION`` at 0xFF (0x0000_9601: metal stepping 1,
grade 150 MHz) with the grade's spare cells and metal alone, by the
scripted ECO of ``grade150/m1/`` on the grade's routed database (run record
`runs/m1_stepping.rst <m1_stepping.rst>`__). Sign-off figures are from
the recording run on commit bcc3aa2.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - target
     - required
     - measured
   * - function
     - ``REVISION`` reads its code, a write is acknowledged and ignored, every earlier revision reads 0
     - the locked bench with the third revision's and the stepping's patches passes, with the ``revision`` run; the same bench fails on the grade in nine runs (``register ff reads 00000000, expected 00009601``)
   * - metal only
     - no cell added, removed, moved or resized; base layers, clock tree, ports, pins and outline as the grade's
     - sign-off ``frozen`` passes against the grade's final DEF (11 of 11 items); the flow finds 0 cells added, removed, resized or moved; sign-off's ``cells_added`` figure reads 1, because it counts cells with connections and the used high tie had none in the grade
   * - spares used
     - free spares and ties found near the logic
     - 14 of 513: 4 NAND2, 3 NOR2, an AND2, 3 OR2, an inverter, a MUX2 and a high tie, from three clusters beside the register interface; three rounds, the first two leaving out four spares at which the router's check failed
   * - nets rerouted
     - only the changed nets
     - 37 (sign-off ``nets_rerouted``): 29 routed again and 8 address nets with a tap added; 36,139 other nets held
   * - masks
     - changed masks named, the rest held
     - Metal1, Via1, Metal2, Via2 and Metal3 change; Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 and every base layer are the grade's (sign-off ``frozen`` layers)
   * - core clock and hold
     - 6.667 ns at the slow corner, hold at both corners
     - setup +0.354 ns (func), +0.854 ns (shift); hold +0.095 ns at the fast corner, +0.339 ns at the slow one; the new paths lie in ``reg_clk``
   * - equivalence
     - the netlist equals the patched RTL register by register
     - paired proof passes (``make m1_own_checks``); sign-off ``equiv`` against the patched RTL's synthesis
   * - routing, DRC, LVS, drop
     - as the grade
     - 0 router, DRC and antenna violations; LVS clean; 1.18 mV
   * - power at 150 MHz
     - reported
     - 36.5 mW
   * - mutants, coverage
     - as the grade
     - 96.7% / 85%, 100% lines, 99.4% branches

Targets and results, compact derivative (``seamark_dhc_compact``)
-----------------------------------------------------------------

The derivative is the grade's RTL with its own ``REVISION`` code
(0x0001_7800), laid out anew from synthesis at 8.333 ns in a smaller die
with the second stepping's pins and constraints and spare cells
(specification, "Compact derivative"). Sign-off figures are from the
recording run on a clean checkout of commit bcb6c32
(`verdict lines <signoff_record.txt>`__). The flow's, the spare check's
and the hand-off's figures are from the same checkout. The floorplan trials
are in `runs/compact_floorplan.rst <compact_floorplan.rst>`__, the
closure by class and the power fix in
`runs/compact_closure.rst <compact_closure.rst>`__, and the pins in
`runs/pins_seamark_dhc_compact.rst <pins_seamark_dhc_compact.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - target
     - required
     - measured
   * - die
     - at most 2,980,000 um², width to height 1.7 to 1.9
     - 2,311.68 x 1,288.98 um: 2,979,709 um² (20.1% under the base's 3,727,496 um²), 1.79
   * - utilization
     - reported (planned about 66%)
     - 67.10% with the spares, 66.90% without (core 2,291.52 x 1,266.30 um)
   * - core clock, slow corner with 5% OCV
     - 8.333 ns (120 MHz)
     - setup slack +0.881 ns (func), +1.589 ns (shift)
   * - hold, every corner
     - met
     - +0.096 ns at the fast corner in func, +0.059 ns in shift; +0.326 ns at the slow corner in func, +0.217 ns in shift
   * - hand-off's flat timing
     - every path at +0.10 ns or more at the slow corner
     - worst flat path +0.715 ns (input ports +1.702 ns, output ports +2.365 ns), hold +0.277 ns; at the fast corner hold +0.084 ns; the Liberty model within 0.032 ns of it at the ports
   * - wide-bus ports, register port, crossings
     - 4.2 ns and 11 ns budgets, ``set_max_delay`` at most 8.0 ns
     - met in both modes (sign-off ``slack``, ``sdc``, ``exceptions``, ``crossings``)
   * - SRAM branch
     - leads the registers by about 1 ns at the slow corner
     - 0.976 ns at the slow corner and 0.400 ns at the fast one (flow's clock report)
   * - power at 120 MHz
     - at most 29.0 mW on the sustained workload
     - 28.22 mW: clock network 5.59, sequential 11.40, combinational 2.98, SRAMs 8.25, leakage 0.012 (third revision: 28.89 mW, of it 6.59, 11.12, 2.92, 8.25, 0.012)
   * - static IR drop
     - 3% per rail (36 mV; the block is designed for 18 mV)
     - 0.94 mV (0.078%) from the chip's feed rows
   * - throughput, sustained workload
     - at least 3,500 pixels per 1,000 cycles
     - 3,990
   * - defect latency
     - at most 5 cycles
     - 4
   * - threshold pass
     - at most 1,500 cycles
     - 732
   * - spare cells
     - about 1.5% of the logic cells on a grid scaled to the die, off the tree and the chains, none in the channels
     - 26 clusters, 494 cells (364 gates and flops, 130 ties), 1.37% of the 35,939 logic cells; 310 um grid; farthest logic cell 765 to 810 um from a spare of its kind, at the channels' far ends (``make GRADE=compact check_spares``)
   * - pins
     - the second stepping's order on the south and west edges
     - 226 south pins on Metal2 (3.84 um pitch, the returning bus reversed at the east end), 95 west pins on Metal3; the floorplan check holds the order
   * - size
     - limits plan 48,600 cells
     - 36,435 placed without fill, 24,777 logic cells from synthesis
   * - clock tree
     - as built for 120 MHz
     - latency 2.03 ns, skew 0.251 ns, port skew 0.126 ns, clock slew 104 ps; leaves aim at 0.2 ns
   * - routing
     - Metal1 to Metal5
     - 0 router, DRC and antenna violations; LVS clean; global routes with one or two edges one track over the derated capacity let through (see "Open items")
   * - scan
     - full scan, spare flops off the chains
     - 7 chains of 1,029 or 1,030 flops on ``clk`` and 1 of 79 on ``reg_clk``, 26 spare flops on none; every chain shifts; a scanned-in write does not survive leaving test mode (``make compact_own_checks``)
   * - equivalence
     - the final netlist equals the RTL register by register
     - paired proof of the final netlist against the derivative's RTL passes; sign-off ``equiv`` against its own synthesis
   * - bench, mutants, coverage
     - the locked bench with the third revision's patch and a ``REVISION`` patch
     - all 12 bench entries pass on the RTL and in the gate-level runs, with the ``revision`` run; the same bench fails on the grade (``REVISION reads 00000000``) and on the stepping (``00009601``); mutants 96.7% / 85% with the grade's four survivors; coverage 100% lines, 99.4% branches

Targets and results, 512x16 derivative (``seamark_dhc_x16``)
------------------------------------------------------------

The derivative is the compact derivative's RTL with its banks in 512x16
SRAMs and its own ``REVISION`` code (0x0002_7800), laid out anew from
synthesis at 8.333 ns with the second stepping's pins and constraints,
spare cells, chains ordered by their pins and a tie cell for every constant
input (specification, "Derivative with 512x16 memories"). Sign-off figures
are from the recording run on a clean checkout of commit b728631
(`verdict lines <signoff_record.txt>`__). The flow's, the spare check's and
the scan ports' figures are from the same build. The floorplan trials are
in `runs/x16_floorplan.rst <x16_floorplan.rst>`__, the closure by class
and power in `runs/x16_closure.rst <x16_closure.rst>`__, and the pins in
`runs/pins_seamark_dhc_x16.rst <pins_seamark_dhc_x16.rst>`__.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - target
     - required
     - measured
   * - die
     - at most 2,450,000 um², width to height 1.7 to 1.9
     - 1,979.52 x 1,164.24 um: 2,304,636 um² (38.2% under the base's 3,727,496 um², 5.9% under the limit), 1.70
   * - SRAM arrangement
     - from the data flow, two arrangements compared
     - two stacks of four at the west and east edges; rows along the north edge overflowed at global route in every trial
   * - utilization
     - reported (planned about 61% at the largest die)
     - 65.92% with the spares, 65.61% without (core 1,959.36 x 1,141.56 um)
   * - core clock, slow corner with 5% OCV
     - 8.333 ns (120 MHz)
     - setup slack +1.806 ns (func), +3.032 ns (shift)
   * - hold, every corner
     - met
     - +0.094 ns at the fast corner in both modes; +0.332 ns at the slow corner
   * - hand-off's flat timing
     - every path at +0.10 ns or more at the slow corner
     - worst flat path +1.569 ns (input ports +1.800 ns, output ports +2.763 ns), hold +0.288 ns; at the fast corner hold +0.087 ns; the Liberty model within 0.035 ns of it at the ports (release 1.5's checkout)
   * - SRAM branch
     - leads the registers by about 1 ns at the slow corner
     - 0.998 ns at the slow corner and 0.437 ns at the fast one (flow's clock report)
   * - power at 120 MHz
     - at most 25.0 mW on the sustained workload
     - 24.06 mW: clock network 5.43, sequential 11.46, combinational 2.55, SRAMs 4.62, leakage 0.010 (compact derivative: 28.22 mW, of it 5.59, 11.40, 2.98, 8.25, 0.012)
   * - static IR drop
     - 3% per rail
     - 1.77 mV (0.15%) on ``VDD`` and 1.16 mV on ``VSS``, from the chip's three feed rows
   * - throughput, defect latency, threshold pass
     - at least 3,500 pixels per 1,000 cycles, at most 5 and 1,500 cycles
     - 3,990, 4, 732
   * - spare cells
     - about 1.5% of the logic cells on a grid scaled to the die, off the tree and the chains, none in the channels
     - 31 clusters, 589 cells, 1.49% of the 39,396 logic cells; 250 um grid; none inside a stack; farthest logic cell 608.9 um from a spare of its kind (``make GRADE=x16 check_spares``)
   * - pins
     - the second stepping's order on the south and west edges
     - 226 south pins on Metal2 (4.32 um pitch, the returning bus reversed at the east end), 95 west pins on Metal3 at 0.42 um; the floorplan check holds the order
   * - size
     - limits plan 48,600 cells
     - 39,890 placed without fill (7,377 of them ties), 24,815 logic cells from synthesis
   * - clock tree
     - as built for 120 MHz
     - registers' mean arrival at the ports 1.848 ns, port skew 0.110 ns at the slow corner, clock slew 112 ps; leaves aim at 0.2 ns
   * - routing
     - Metal1 to Metal5, detailed routing from a global route with no overflow
     - 0 global-route overflow, 0 router, DRC and antenna violations; LVS clean
   * - scan
     - full scan, each chain starting and ending near its own pins
     - 7 chains of 1,029 or 1,030 flops on ``clk`` and 1 of 79 on ``reg_clk``, 31 spare flops on none; every chain end within 257 um of its pin around the stacks, longest routed pin-to-chain path 261 um; every chain shifts; a scanned-in write does not survive leaving test mode (``make x16_own_checks``)
   * - equivalence
     - paired proof of the placed and final netlists against the derivative's RTL; sign-off ``equiv`` against its own synthesis
     - both pass
   * - bench, mutants, coverage
     - the locked bench with the third revision's patch and the derivative's ``REVISION`` patch
     - all 12 bench entries pass on the RTL and in the gate-level runs; the same bench fails on the compact derivative (``REVISION reads 00017800``) and on the grade's stepping (``00009601``); mutants 96.7% / 85% with the compact derivative's four survivors; coverage 100% lines, 99.4% branches

Open items
----------

- The 512x16 derivative's die is the least that its arrangement allows
  with room at the west pins. Channels of 75.6 and 68.04 um and the
  298-row die routed clean in some builds and not in others, so they were
  not kept (`record <x16_floorplan.rst>`__, review XR-4 and XR-5).
- Its power is 0.94 mW under the 25.0 mW limit, and sign-off's figure
  leaves out glitch power (review XR-11).
- The SRAMs' BIST ports are tied off and no register reads a bank word, so
  the arrays have no manufacturing test of their own in any revision
  (review XR-7).
- Every revision but the 512x16 derivative holds the reset pins of its
  flops without a reset through one tie and a tree of about 1,100 buffers
  and inverters (review XR-2); the released layouts keep it.
- In the speed grade's layout and its stepping's, one XOR2 spare lies
  0.5 um inside the east stack's box at a channel mouth; the spare check
  reports it there and fails on such a spare only in the 512x16 derivative.
- Sign-off's own ``rtl`` check still rests 26 of its compare points (the bin
  counts; 24,290 in the base, 24,374 in the third revision) on 20,000
  random cycles, as it says in a note. The project's paired proof decides
  them.
- The density rules are not part of the block's sign-off. The block carries
  no metal or active fill: the chip's fill step runs over the finished chip
  and must cover the block, and the chip then runs the density rules. On the
  block alone they fail by design, every layer but GatPoly under its minimum
  (`record <density.rst>`__, integration notes "Metal fill and density").
- The mutants check counts two control mutants as survivors: ``IN_TILES``
  bit 10, which only the long ``tile_count`` run reaches (it kills it, in
  ``make signoff``), and the input stage's discard on the enable's fall,
  which no port can show, and one mutant of the general draw, which turns
  the SRAM clear into a write-through that no port shows (arguments in
  ``doc/design_review.rst``). The scores pass their bars (97% and 90%). The
  third revision's draw gives the same three survivors and none in the
  floor logic. Four hand-made faults of the floor logic each failed a floor
  run.
- The third revision's workload figures of 1 and 457 flagged pixels are the
  reference model's. The bench checks that the RTL gives exactly the
  model's defect beats, so it gives the same counts, but the counts are not
  measured at the ports by a run of their own.
- Only the grade's first metal stepping and the compact derivative have a
  revision register (0x0000_9601 and 0x0001_7800). The base, the second
  stepping, the third revision and the grade read 0 at 0xFF, so software
  tells the third revision from the second stepping only by writing a
  ``FLOOR`` register and reading it back, and cannot tell the grade from the
  120 MHz revisions by a register (review SR-10).
- The compact derivative starts detailed routing from global routes that
  leave one or two gcell edges one track over the router's derated
  capacity at the west stack's inner corner, where the register file's
  wires turn north in the shorter south band. The flow lets up to four such
  edges through for this revision alone (every other revision lets none
  through). Detailed routing closes them with no violation, and the
  sign-off's routing, DRC and LVS checks pass. Some twenty placement and
  floorplan trials, the design review's proposal among them, did not
  remove them (`record <compact_floorplan.rst>`__, review CR-2).
- The compact derivative's register tree aims at a 0.2 ns slew at the
  registers, not the libraries' 0.09 ns. That took its power from 30.08 to
  28.22 mW, under the 29.0 mW limit (`record <compact_closure.rst>`__).
  Its sequential power is 0.28 mW over the third revision's, from the
  grade's RTL patch on the handshakes.
- Releases 1.0 to 1.3 meet only the lock of their own time: beside today's
  lock, which holds the compact derivative's limits too, their sign-off's
  ``lock`` check fails at once. Their builds are unchanged.
- The third revision's own flow reads about 0.3 ns more setup slack than
  sign-off, which scales the slow corner's capacitance by 1.12. The ECO was
  closed against sign-off's ``slack`` check (run record "Functional ECO:
  threshold floors on the second stepping").
- The hand-off SPEFs of the slow and fast corners are scaled from the
  nominal extraction, because the kit's rules hold one model.
- The grade's hand-off flat timing keeps +0.128 ns on its worst path and
  over +0.7 ns on the returning handshake, against +0.001 ns in release 1.2
  (`record <g150_spares.rst>`__). The margin came from the grade's RTL
  patch on the three stream handshakes and a routed repair on sign-off's
  scaled capacitance. The hand-off SPEFs are still scaled from one
  extraction.
- The channels between a stack's SRAMs hold no spares, as planned, so a
  change at a bank's far end takes a spare up to about 800 um away (review
  SR-7).
- The grade's, the stepping's and the derivative's mutants checks count
  one more survivor than the third revision's, the input stage's
  idle-cycle first-beat term, which no test can catch, since the pending
  pass count is at most 1 whenever the next beat is not a tile's first
  (argument in ``doc/design_review.rst``). That bound is now an assertion in
  the grade's input stage, checked in every bench run on the RTL of the
  three, and ``make invariant_check_bad`` shows it failing on a copy with two
  faults that break it, where the bench alone passes. The mutant stays a
  survivor, because sign-off's mutants check reads the RTL without
  assertions.
- Sign-off's ``cells_added`` figure of the stepping reads 1 though no cell
  was added: it counts cells with connections, and the high tie that the
  stepping uses had none in the grade. Its ``base_layers`` item finds 0
  changes.
- The speed grade runs the SRAM at 6.667 ns, just over its 6.56 ns access
  at the slow corner. Neither the SRAM's datasheet nor its Liberty views
  give a minimum cycle time, so no run here checks it (review GR-4). The
  synchronizers' mean time between failures at 150 MHz is not derived,
  because the kit gives no resolution time constant (GR-8).
- The grade's RTL is the third revision's with the grade's own patch
  (``grade150/rtl.patch``), so its bench, mutants and coverage run on that
  RTL in CI and in sign-off. The stepping's bench, mutants and coverage run
  on the grade's RTL with the stepping's patch.
- Known weaknesses of the design are listed in ``doc/design_review.rst``.

Release runs and their times
----------------------------

``make signoff`` builds the base from a clean checkout to GDS, stage by
stage (synthesis, floorplan, grid, placement, clock trees, routing, repair,
fill, GDS), with a database under ``build/`` after each stage, then the
second stepping's ECO on the base's routed database (pin move and
repeaters, routing, repair, fill, GDS), then the third revision: the patched
copy of the RTL, bench and model under ``build/floor/src``, its synthesis, and
its ECO on the second stepping's routed database (patch cells, clock leaves
and scan chains, routing, repair, fill, GDS). Beside them it builds the
speed grade from the same patched RTL with the grade's own patch: its
synthesis at 6.667 ns and the base's stages with ``grade150/config.mk``, spare
cells included, in a sub-make under ``build/g150/`` (``make g150_final``), and
then the grade's first metal stepping on the grade's routed database under
``build/m1/`` (``make m1_final``: the patched copy, the spare rounds, routing
with every other wire held, the checks and GDS), and the compact
derivative from the grade's patched RTL with its own patch: its synthesis
at 8.333 ns and the base's stages with ``grade150/config.mk`` and
``compact/config.mk`` in a sub-make under ``build/compact/`` (``make
compact_final``), and the 512x16 derivative likewise from the compact
derivative's patched RTL with its own patches, under ``build/x16/``
(``make x16_final``). A stage reruns only when the content of its inputs
changes. It runs the project's own checks on each revision and the long
testbench run, and the sign-off command on each revision as soon as that
revision is built, six at a time with two cores each (``SIGNOFF_JOBS``,
``SIGNOFF_CORES``); with all seven at once one sign-off ran out of the
machine's 48 GB.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - run
     - conditions
     - time
   * - release 1.5, commit df519cf, seven revisions
     - two cores each, six at a time, the machine to itself
     - 3,385 s (56 minutes)
   * - recording run of the 512x16 derivative, commit b728631
     - twelve cores, alone
     - 848 s with its build
   * - release 1.4, commit 2552694, six revisions
     - two cores each, the machine to itself
     - 2,698 s (45 minutes)
   * - recording run of the compact derivative, commit bcb6c32
     - eight cores, alone
     - 1,879 s with its build
   * - release 1.3, commit 43e6aa2, five revisions
     - three cores each, the machine to itself
     - 1,939 s (32 minutes)
   * - release 1.2, commit 41b85c2, four revisions
     - four cores each, the machine to itself
     - 1,657 s (28 minutes)
   * - release 1.1, commit 6d828f4, three revisions
     - five cores each, the machine to itself
     - 36 minutes
   * - recording run of the three 120 MHz revisions, commit 0a3e91c
     - with a CI run beside it for 16 minutes
     - 67 minutes, with the kit's extra DRC rules
   * - recording run of the speed grade, commit 3eca08d
     - alone, beside other layout runs on the machine
     - 57 minutes (5 of build, 52 of sign-off)
   * - clean checkout of de394f9
     - 15 cores
     - 52 minutes

In the release 1.2 run the four builds ended 2 to 3.5 minutes after the
start, and each sign-off took 23 to 24 minutes, its mutants check the last
to end (1,386 to 1,446 s into it) after gate-level simulation (1,188 to
1,278 s). In the speed grade's recording run on 3eca08d the mutants (52
minutes from the start of the sign-off), gate-level simulation (45) and DRC
(50) were the last checks to end. The time of ``make signoff`` is that of
the slowest chain of one revision's build and sign-off, and a sign-off's
time is mostly its mutants, gate-level and DRC checks, which share the
cores given to it. The rest of the machine's load stretches them. The 52
minutes that a clean checkout of de394f9 took on 15 cores, against the 36
of the release 1.1 run, fall within that spread. No log of that run is
here to say what shared the machine.

``make handoff handoff_check`` builds and reads back the hand-off views of
the six revisions (GDS, LEF, Liberty and SPEF at three corners, netlist,
SDC) under ``build/handoff/``. On the release 1.4 checkout, after ``make
signoff``, it took 673 s for the six revisions (`record <handoff.rst>`__).

CI's ``make check`` runs the model's self-checks, checks the generated cases
against their generator, runs the testbench with its mutants and coverage
through ``signoff run --only lock,design,bench,mutants,coverage``, does the
same for the third revision on its patched copy (with the patched model's
checks) and for the speed grade's and the compact derivative's RTL, runs
the stepping's bench and the grade's pending-pass assertion in its workload
run, runs the flow through placement for the base, the grade and the
derivative, the floorplan and spare checks, the register-by-register
equivalence proof of the placed netlists and ``signoff run --early`` on the
placed designs and on the stepping's synthesized netlist. Each of the
project's own checks is also shown to fail on a bad input. It took 816 s
for 31 steps on a clean clone of 6fff3ff and 1,047 s on one of 4e41603,
each with an empty ``HOME`` and the machine to itself. The four runs of
bench, mutants and coverage take 169 to 200 s each in the slower run.

Pictures
--------

The routed layouts are drawn from the final DEF without fill.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - picture
     - revision
     - made by
   * - ``routed.png``
     - base
     - release 1.0, commit 708de2e
   * - ``routed_eco.png``, ``routed_floor.png``
     - second stepping, third revision
     - recording run on commit 0a3e91c
   * - ``routed_150.png``
     - speed grade with spares
     - a build of commit 65b74f2
   * - ``routed_compact.png``
     - compact derivative
     - a build of commit bcb6c32

The base's picture shows the two SRAM stacks with their channels at the
west and east ends, the logic in the center column, the wide buses on the
south edge and the register and test pins on the west edge.
