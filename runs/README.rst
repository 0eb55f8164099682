Runs
====

Each row is a run that decided something; its record is beside this file.
Slack is at the slow corner for setup and over both corners for hold, in ns.
Area is the standard-cell area without fill, SRAMs apart (1,205,201 um2, or
707,853 um2 for the 512x16 derivative).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - throughput model
     - 5a39dc8
     - model
     -
     -
     -
     -
     -
     -
     - ``throughput_model.rst``
   * - first synthesis
     - 3677fba
     - synthesis
     -
     -
     -
     -
     -
     - 520,283
     - ``synthesis_size.rst``
   * - trial placement
     - e0cb4d5
     - placement
     - +0.855
     - 0
     - -0.243
     - not routed
     - not routed
     - 690,394
     - ``place_trial.rst``
   * - SRAM clock branch
     - cbc15a4
     - clock tree
     - +1.631
     - 0
     - +0.100
     -
     -
     - 
     - ``cts_sram_branch.rst``
   * - global route on the trial placement
     - cbc15a4
     - global route
     -
     -
     -
     - 158 tracks
     -
     - 690,394
     - ``route_congestion.rst``
   * - first routed pass, planned outline
     - cbc15a4
     - routed, filled
     - +1.637
     - 0
     - +0.076
     - 0
     - 0
     - 724,163
     - ``route_first_pass.rst``
   * - second pass, 53% outline, first whole sign-off
     - cbc15a4
     - sign-off
     - +1.551
     - 0
     - +0.036
     - 0
     - 0
     - 721,959
     - ``route_outline.rst``
   * - whole sign-off on a clean checkout, SIGNOFF PASS
     - 8d9b6f7
     - sign-off
     - +1.598
     - 0
     - +0.061
     - 0
     - 0
     - 721,959
     - ``signoff_release.txt``
   * - own checks of the routed netlist
     - 6cc0a2c
     - scan shift, four states
     -
     -
     -
     -
     -
     -
     - ``sim_checks.rst``
   * - paired equivalence, every flop reset to 0
     - 6f216d3
     - equivalence
     -
     -
     -
     -
     -
     -
     - ``equivalence_paired.rst``
   * - new netlist at global route, strap columns
     - 6d63689
     - routed, filled
     - +1.523
     - 0
     - +0.056
     - 0
     - 0
     - 723,360
     - ``route_strap_columns.rst``
   * - whole sign-off of the new base (trial)
     - 6d63689
     - sign-off, all but record passed
     - +1.332
     - 0
     - +0.074
     - 0
     - 0
     - 723,360
     - ``route_strap_columns.rst``
   * - pin ECO on the previous base
     - 92aaeac
     - sign-off groups
     - +1.050
     - 0
     - +0.061
     - 0
     - 0
     -
     - ``eco_pin_move.rst``
   * - pin ECO on the new base (trial)
     - 92aaeac
     - sign-off, all but record passed
     - +0.921
     - 0
     - +0.075
     - 0
     - 0
     - 725,294
     - ``eco_pin_move.rst``
   * - hand-off views, both revisions
     - 6903751
     - views read back
     -
     -
     -
     -
     -
     -
     - ``handoff.rst``
   * - density of the block without fill
     - 6d63689
     - density deck
     -
     -
     -
     -
     -
     -
     - ``density.rst``
   * - release 1.0, both revisions
     - 9d0756a
     - sign-off
     - +1.332 (base), +0.921 (ECO)
     - 0
     - +0.074, +0.075
     - 0
     - 0
     - 723,360
     - ``signoff_release.txt``
   * - threshold floor model on the workload
     - 32be7e4
     - model
     -
     -
     -
     -
     -
     -
     - ``floor_workload.rst``
   * - floor ECO, clamp behind the result registers
     - before 810120f, not committed
     - placement
     - -3.010
     - -748.053
     - +0.307
     - not routed
     - not routed
     -
     - ``floor_eco.rst``
   * - floor ECO, up to 7 new flops a clock leaf
     - 810120f
     - sign-off groups, ``clocks`` failed
     - +0.676 (flow)
     - 0
     - +0.056 (flow)
     - 0
     - 0
     -
     - ``floor_eco.rst``
   * - floor ECO, one new flop a leaf, mean placement
     - after 810120f, not committed
     - sign-off ``slack``
     - +0.023
     - 0
     - +0.075
     - 0
     - 0
     -
     - ``floor_eco.rst``
   * - floor ECO, late nets weighted, patch for its arrivals
     - eddc8f3
     - sign-off ``slack``
     - +0.543
     - 0
     - +0.075
     - 0
     - 0
     - 729,010
     - ``floor_eco.rst``
   * - recording run, three revisions
     - 0a3e91c
     - sign-off
     - +1.332, +0.921, +0.543
     - 0
     - +0.074, +0.075, +0.075
     - 0
     - 0
     - 729,010 (third revision)
     - ``signoff_record.txt``
   * - release 1.1, three revisions
     - 6d828f4
     - sign-off
     - +1.332, +0.921, +0.543
     - 0
     - +0.074, +0.075, +0.075
     - 0
     - 0
     - 729,010 (third revision)
     - ``signoff_release.txt``
   * - speed grade plan: the third revision's layout at 6.667 ns
     - de394f9
     - path classes
     - -0.827
     -
     - +0.056
     -
     -
     -
     - ``g150_plan.rst``
   * - speed grade, first layout at 6.667 ns
     - 16668a1
     - routed, filled (flow's timer)
     - +0.014
     - 0
     - +0.096
     - 0
     - 0
     - 733,194
     - ``g150_layout.rst``
   * - speed grade, port registers fixed at the pins (trial)
     - 16668a1
     - clock tree
     - -0.470
     - -1.361
     - +0.100
     - not routed
     - not routed
     -
     - ``g150_layout.rst``
   * - speed grade, data-bit registers at the pins (trial)
     - 16668a1
     - clock tree
     - -0.274
     - -1.203
     - +0.100
     - not routed
     - not routed
     -
     - ``g150_layout.rst``
   * - speed grade, classifier and table in a region (trial)
     - 16668a1
     - clock tree
     - -1.025
     - -34.722
     - +0.075
     - not routed
     - not routed
     -
     - ``g150_layout.rst``
   * - speed grade, handshake registers in a region (trial)
     - 16668a1
     - global route, failed
     - -0.039 (clock tree)
     - -0.046
     - +0.100
     - 1 edge
     - not routed
     -
     - ``g150_layout.rst``
   * - speed grade, handshake registers in a lower band (trial)
     - 16668a1
     - sign-off slack and electrical, failed
     - +0.094
     - 0
     - +0.107
     - 0
     - 0
     -
     - ``g150_layout.rst``
   * - speed grade, recording run
     - 3eca08d
     - sign-off
     - +0.138
     - 0
     - +0.085
     - 0
     - 0
     - 733,194
     - ``signoff_record.txt``
   * - release 1.2, four revisions
     - 41b85c2
     - sign-off
     - +1.332, +0.921, +0.543, +0.138
     - 0
     - +0.074, +0.075, +0.075, +0.085
     - 0
     - 0
     - 733,194 (speed grade)
     - ``signoff_release.txt``
   * - speed grade with spares, handshake patch
     - 65b74f2
     - routed, filled
     - +0.270
     - 0
     - +0.088
     - 0
     - 0
     - 740,680
     - ``g150_spares.rst``
   * - grade's first metal stepping, ECO rounds
     - bcc3aa2
     - routed (metal only)
     - +0.270
     - 0
     - +0.088
     - 0
     - 0
     - 740,680
     - ``m1_stepping.rst``
   * - grade with spares and its stepping, recording run
     - bcc3aa2
     - sign-off
     - +0.354, +0.354
     - 0
     - +0.095, +0.095
     - 0
     - 0
     - 740,680
     - ``signoff_record.txt``
   * - release 1.3, five revisions
     - 43e6aa2
     - sign-off
     - +1.332, +0.921, +0.543, +0.354, +0.354
     - 0
     - +0.074, +0.075, +0.075, +0.095, +0.095
     - 0
     - 0
     - 740,680 (grade and stepping)
     - ``signoff_release.txt``
   * - compact derivative, floorplan and routing trials
     - recorded in 33de3c8 and 2552694
     - global route, some detailed route
     -
     -
     -
     - 1 to 2 edges at every trial of the final die
     -
     -
     - ``compact_floorplan.rst``
   * - compact derivative, recording run
     - bcb6c32
     - sign-off
     - +0.881, +1.589
     - 0
     - +0.096, +0.059
     - 1 to 2 edges let through
     - 0
     - 741,934
     - ``compact_closure.rst``, ``signoff_record.txt``
   * - release 1.4, six revisions
     - 2552694
     - sign-off
     - as recorded
     - 0
     - as recorded
     - as recorded
     - 0
     - as recorded
     - ``signoff_release.txt``
   * - 512x16 derivative, floorplan and channel trials
     - a0f692f to b728631
     - global route, detailed route where clean
     -
     -
     -
     - 0 to 549 edges by trial
     - 0 where routed
     -
     - ``x16_floorplan.rst``
   * - 512x16 derivative, recording run
     - b728631
     - sign-off
     - +1.806, +3.032
     - 0
     - +0.094, +0.094
     - 0
     - 0
     - 766,653
     - ``x16_closure.rst``, ``signoff_record.txt``
   * - memory test revision, builds 1 to 7 (units free, then in regions)
     - working tree after 4548aaf
     - global route or placement
     - +1.576 (build 4)
     - 0
     - +0.081 (build 4)
     - 1 to 10 edges
     -
     -
     - ``x16_mbist.rst``
   * - memory test revision, recording run
     - 9a9cd89
     - sign-off
     - +1.627, +3.254
     - 0
     - +0.101, +0.101
     - 0
     - 0
     - 814,083
     - ``x16_mbist.rst``, ``signoff_record.txt``
   * - memory test revision, build 8 (channel units held at their mouths)
     - working tree after 4548aaf
     - routed
     - +1.639
     - 0
     - +0.093
     - 0
     - 0
     - 813,299
     - ``x16_mbist.rst``
   * - own power run against sign-off's power check (memory test revision)
     - cdd33b9
     - power
     -
     -
     -
     -
     -
     -
     - ``power_reconcile.rst``
   * - power recovery revision, builds 1 to 5 (entries free, in the channels, at the mouths)
     - working tree after 291f822
     - global route
     - +0.960 to +1.480 (placed)
     - 0
     - +0.089 to +0.100 (placed)
     - 6 to 546 edges
     -
     -
     - ``x16_lp.rst``
   * - power recovery revision, build 6 (entries at the mouths, six edges let through)
     - f3d4729
     - routed
     - +1.216
     - 0
     - +0.076
     - 6 edges let through
     - 0
     - 881,600
     - ``x16_lp.rst``
   * - power recovery revision, power and drop runs of build 6
     - 8776523 with the record's own files
     - power
     -
     -
     -
     -
     -
     -
     - ``x16_lp_power.rst``
   * - fixes: compact derivative and power recovery revision, global route with the fixes' cells
     - working tree after 61f1d3a
     - global route
     -
     -
     -
     - 26 and 12 edges, stage stopped
     -
     -
     - ``fixes.rst``
   * - fixes: third revision, laid out anew
     - 05b5628 (recording run on the working tree)
     - signed off
     - +1.543
     - 0
     - +0.082
     - 0
     - 0
     - 764,354
     - ``fixes.rst``
   * - fixes: grade's stepping, laid out anew
     - 05b5628 (recording run on the working tree)
     - signed off
     - +0.120
     - 0
     - +0.088
     - 0
     - 0
     - 771,635
     - ``fixes.rst``
   * - fixes: compact derivative (15 edges let through)
     - 05b5628 (recording run on the working tree)
     - signed off
     - +1.159
     - 0
     - +0.065
     - 15 edges let through
     - 0
     - 775,081
     - ``fixes.rst``
   * - fixes: power recovery revision (11 edges let through)
     - 05b5628 (recording run on the working tree)
     - signed off
     - +1.624
     - 0
     - +0.068
     - 11 edges let through
     - 0
     - 909,778
     - ``fixes.rst``

``releases.rst`` is the release record. It holds each release's runs, each
revision's table of targets and results with the run that measured every
figure, the open items, and the times of the release and recording runs.

``placed.png`` is drawn from the placed DEF by ``make runs/placed.png`` and
``routed.png`` from the final DEF, without fill, by ``make routed_picture``.
``routed_eco.png`` is the second stepping's routed layout, drawn the same way
by ``make runs/routed_eco.png``, ``routed_floor.png`` the third revision's,
by ``make floor_final``, ``routed_150.png`` the speed grade's with spares,
by ``make g150_final``, ``routed_150_m1.png`` its stepping's, by ``make
m1_final``,
``routed_compact.png`` the compact derivative's, by ``make compact_final``,
``routed_x16.png`` the 512x16 derivative's, by ``make x16_final``, and
``routed_x16_mbist.png`` its memory test revision's, by ``make
x16m_final``, and ``routed_x16_lp.png`` its power recovery revision's, by
``make x16lp_final``.
``x16_trial_rows.png`` and ``x16_trial_stacks.png`` are the placed trials A
and E2s of that derivative's floorplan record, drawn by ``flow/picture.py``
at 900 pixels. ``signoff_first.txt``
holds the verdict lines of the first whole sign-off run,
``signoff_record.txt`` those of the recording runs, ``signoff_release.txt``
those of the release runs, and ``signoff.csv`` the figures of the nine
revisions that the sign-off's record check holds later runs to (written by
``make signoff SIGNOFF_FLAGS=--record``, or ``make g150_signoff m1_signoff
SIGNOFF_FLAGS=--record`` for the speed grade and its stepping alone).
``pins_seamark_dhc.rst``, ``pins_seamark_dhc_eco.rst``,
``pins_seamark_dhc_floor.rst``, ``pins_seamark_dhc_150.rst``,
``pins_seamark_dhc_150_m1.rst``, ``pins_seamark_dhc_compact.rst``,
``pins_seamark_dhc_x16.rst``, ``pins_seamark_dhc_x16_mbist.rst`` and
``pins_seamark_dhc_x16_lp.rst`` are generated pin tables (``make
pin_tables``); the grade's and the stepping's differ only in the DEF they
name; the third revision's names its level DEF.
