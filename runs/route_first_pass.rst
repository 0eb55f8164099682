First routed pass on the planned outline
========================================

The first pass through clock tree, routing, repair and fill used the planned
core of 2,669.76 x 1,481.76 um (5,562 sites by 392 rows), with the placement
settings of the congestion record (density 0.50, routability target 0.7,
strap columns at 50%). It ran as ``make final`` with 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
     - other figures
     - run time
   * - placement
     - +0.847 ns (ideal clocks)
     - -0.256 ns (worst of both corners)
     - 
     - utilization 47.9%
     - 13 s
   * - clock tree and repair
     - +1.631 ns
     - +0.304 ns
     - +0.100 ns
     - 570 setup and 191 hold cells, SRAM advance 1.03 / 0.41 ns
     - 25 s
   * - global route and repair
     - +1.649 ns
     - +0.268 ns
     - +0.079 ns
     - overflow 0, global wire 3.51 m
     - 40 s
   * - detailed route, extracted
     - +1.637 ns
     - +0.233 ns
     - +0.076 ns
     - 0 router violations, 0 antenna violations, wire 2.69 m
     - 7 s
   * - fill and final reports
     - same
     - same
     - same
     - utilization 48.77% (cells 724,163 um2, SRAMs 1,205,201 um2)
     - 11 s

TNS was 0 at both corners from the clock tree on. Antenna repair put one diode
on the global routes, and the detailed router cured 86 more nets with 92
metal jumpers and 5 diodes. The repair stage found nothing to mend on the
extracted wires and ran no ECO round.

A sign-off run of ``slack``, ``electrical``, ``clocks``, ``routing`` and
``antenna`` on this layout passed all five groups (setup slack 1.329 ns, hold
slack 0.079 ns, wire 2.68 m by its own count).

The first version of the final stage reported a hold miss of 0.049 ns at the
fast corner after extraction. The timer had not been given the extracted
parasitics (they take effect only once the SPEF is read back), so those
figures were not of the routed wires. The stage now reads its SPEF back before
it reports, and the miss went away (+0.076 ns).

Outline for 53%
---------------

Utilization is measured on the routed design as cells without fill plus the
SRAMs over the core. With 724,163 um2 of cells and 1,205,201 um2 of SRAM the
core for 53% is 3,640,310 um2, which at 1.8:1 is 2,559.8 x 1,422.1 um. In whole
rows of 3.78 um and sites of 0.48 um that is 376 rows by 5,336 sites,
2,561.28 x 1,421.28 um (1.80:1, 3,640,296 um2, 53.0%). The SRAM stacks
(1,071.9 um tall), the 90.72 um channels and the pin plan are unchanged. The
center column narrows from 1,298.8 to 1,190.3 um. ``flow/config.mk`` now holds
that outline; the second pass is in the outline record.

Unit of the wire lengths
------------------------

The wire lengths in this record and in the congestion and outline records
were first written in millimetres. The router reports them in micrometres,
so the figures are metres: the global route of the same database gives

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 3488958 um
   Total wire length = 2655845 um.

which is 3.49 m of global wire and 2.66 m of detailed wire for about 35,000
placed cells. The records now say metres.
