Runs
====

Each row is a run that decided something; its record is beside this file.
Slack is at the slow corner for setup and over both corners for hold, in ns.
Area is the standard-cell area without fill, SRAMs apart (1,205,201 um2).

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

``placed.png`` is drawn from the placed DEF by ``make runs/placed.png`` and
``routed.png`` from the final DEF, without fill, by ``make routed_picture``.
``routed_eco.png`` is the second stepping's routed layout, drawn the same
way by ``make runs/routed_eco.png``. ``signoff_first.txt`` holds the verdict
lines of the first whole sign-off run, ``signoff_release.txt`` those of the
runs of release 1.0, and ``signoff.csv`` the figures of both revisions that
the sign-off's record check holds later runs to (written by
``make signoff SIGNOFF_FLAGS=--record``). ``pins_seamark_dhc.rst`` and
``pins_seamark_dhc_eco.rst`` are generated pin tables (``make pin_tables``).
