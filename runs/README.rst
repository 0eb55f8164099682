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

``placed.png`` is drawn from the placed DEF by ``make runs/placed.png``.
