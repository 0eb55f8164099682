Strap columns at global route
=============================

After every flop was made to reset to 0 (commit 6f216d3), the first pass of
the new netlist stopped at global routing, which the route stage allows only
when clean. The router's extra iterations ended one track over on three gcell
edges:

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   violation type: Vertical congestion  capacity:3 usage:4
     bbox = (691.2000, 352.8000) - (698.4000, 360.0000)
   violation type: Vertical congestion  capacity:5 usage:6
     bbox = (698.4000, 352.8000) - (705.6000, 360.0000)

Two of them sit at the inner corner of the west stack (the bottom SRAM ends at
x = 695.65 and y = 360.76), where every wire into the west channels turns
north. A VDD strap stood exactly there (TopMetal1, x = 697.08 to 703.08), and
its via stack to every VDD rail, 5.6 um wide every 7.56 um, closed its column
to vertical wires on Metal2 and Metal4. Spreading the cells around the edges
cleared the third edge but not these two, and a Metal2 adjustment of 0.60 or
0.62 in place of 0.65 left the same two, so the reserve for pin access was not
the cause.

Moving the straps 14 um east (offset 54 um) cleared the corner, and the same
one-track overflow appeared at (1612.8, 360.0) in the table logic, again in a
strap's column (x = 1611.08 to 1617.08), and again spreading 60 cells did not
clear it. The via stacks now have at most four cut columns, so Metal2 and
Metal4 tracks pass beside them, and the strap offset keeps the straps out of
both stack corridors.

.. list-table::
   :header-rows: 1

   * - run
     - global route after the tree
     - detailed route
   * - straps at 50.08 + 50k, full-width via stacks
     - 3 edges over, 2 after spreading
     - not started
   * - straps at 64.08 + 50k, full-width via stacks
     - 1 edge over, 1 after spreading
     - not started
   * - straps at 64.08 + 50k, four cut columns
     - clean (3.58 m of wire)
     - 0 violations, 0 antenna violations

The last row is commit 6d63689's flow on the RTL of commit 6f216d3. It placed
34,610 cells at 52.98% and met setup by 1.52 ns and hold by 0.056 ns (slow
and fast corners, the flow's own extraction). The drop figures with the
narrower via stacks come from the sign-off run in the targets table.
