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

``placed.png`` is drawn from the placed DEF by ``make runs/placed.png`` and
``routed.png`` from the final DEF, without fill, by ``make routed_picture``.
``signoff_first.txt`` holds the verdict lines of the first whole sign-off
run, and ``signoff.csv`` the figures that the sign-off's record check holds
later runs to (written by ``make signoff SIGNOFF_FLAGS=--record``).
