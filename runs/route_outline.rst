Second pass on the 53% outline, and the first whole sign-off
=============================================================

The first routed pass sat at 48.77% utilization on the planned core. The core
was set to 5,336 sites by 376 rows (2,561.28 x 1,421.28 um, 1.80:1), which the
first pass's cell area puts at 53%, and the flow was run again from a clean
build with ``make signoff`` (8 threads). Nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass, planned outline
     - second pass, 53% outline
   * - core
     - 2,669.76 x 1,481.76 um
     - 2,561.28 x 1,421.28 um
   * - utilization, placed
     - 47.9%
     - 52.1%
   * - utilization, routed (cells without fill and SRAMs over the core)
     - 48.77%
     - 52.94%
   * - cells without fill, area
     - 34,793, 724,163 um2
     - 34,723, 721,959 um2
   * - buffers at the register tree's root
     - 3
     - 5
   * - SRAM advance, slow and fast
     - 1.03 and 0.41 ns
     - 0.99 and 0.40 ns
   * - cells added by setup and hold repair after the tree
     - 570 and 191
     - 488 and 330
   * - hold cells into the SRAMs
     - 0
     - 0
   * - global route overflow (three routes)
     - 0, 0, 0
     - 0, 0, 0
   * - global wire
     - 3.51 m
     - 3.49 m
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - detailed wire
     - 2.69 m
     - 2.67 m
   * - setup WNS slow, extracted
     - +1.637 ns
     - +1.551 ns
   * - hold WNS slow and fast, extracted
     - +0.233 and +0.076 ns
     - +0.202 and +0.036 ns
   * - TNS, setup and hold
     - 0
     - 0
   * - ECO rounds on the routed design
     - 0
     - 0

The flow's own extraction is a little more pessimistic on hold than
sign-off's, which read the second pass at +0.061 ns hold (fast corner) and
+1.598 ns setup (slow corner). Run times of the second pass were 5 s for
synthesis, 12 s for placement, 23 s for the clock tree, 22 s for routing,
4 s for the repair stage, 6 s for fill and reports and 12 s for the GDS. The
sign-off run took 32 minutes; its last check, DRC, ended after 1,910 s.

Sign-off
--------

The whole sign-off on the second pass (``runs/signoff_first.txt``) passed 29
checks, among them slack, clocks, electrical, routing, antenna, grid, ir, drc
(0 markers) and lvs. It ends in ``SIGNOFF FAIL`` on one check:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for seamark_dhc: run once with --record, and commit it

That is the project's record of sign-off figures, which does not exist yet.
Its main figures for the row would be: setup slack 1.598 ns, hold slack
0.061 ns, clock skew 0.198 ns, port skew 0.106 ns, clock slew 68.6 ps,
utilization 52.94%, wire 2.66 m, power 28.5 mW.

Not checked here: the kit's density rules (``[decks] density`` is off), the
stricter antenna deck that sign-off's closing notes give for nets at IHP SRAM
pins, and the IR drop with the chip's feed points (sign-off fed each rail over
all its pin shapes and read 0.04%).
