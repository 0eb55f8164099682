Global route overflow and the placement density
===============================================

The first global route of the trial placement (placement density 0.60,
planned outline, layer adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5) ended with overflow:

::

    [INFO GRT-9010] 142 gcell edges exceed the adjusted capacity by 158 tracks; all have free tracks.
    Metal2          234772         58246           24.81%             0 /  2 / 122
    [INFO GRT-9011] Tightest area (806.4, 273.6) (835.2, 302.4) um: 106% of what detailed routing can fill

Detailed routing of that database closed with no violation in 14 s, but
detailed routing is started only from a clean global route, so the cause
was looked for in the congestion map. Almost all of the overflow was vertical
(Metal2 and Metal4) and sat in two places: above the input pins, where the
difference unit meets the edge registers of the register file (x 700 to
900 um, y 200 to 300 um), and in the threshold table near the returning and
defect pins. Most of the worst gcell edges lay in the columns of the TopMetal1
straps, every 50 um. Each strap drops a via stack to every Metal1 rail, which
leaves those gcells 2 to 7 vertical tracks after the adjustment, against about
20 elsewhere. The logic there was packed to the placement density of 0.60.

The layer adjustments stayed as planned. The fixes went into placement:

- a placement blockage at 50% density under each TopMetal1 strap in the core,
  found from the grid's shapes, so that fewer pins crowd the strap columns;
- routability-driven timing placement with a routability target of 0.7;
- a placement density of 0.50.

.. list-table:: Global route overflow (tracks) after the clock tree, planned outline
   :header-rows: 1

   * - density
     - routability target
     - strap columns
     - overflow
     - global wire (m)
   * - 0.60
     - none
     - free
     - 158
     - 3.36
   * - 0.50
     - none
     - free
     - 119
     -
   * - 0.50
     - 1.0
     - free
     - 98
     -
   * - 0.40
     - 1.0
     - free
     - 43
     -
   * - 0.30
     - 1.0
     - free
     - 2
     -
   * - 0.45
     - 0.8
     - free
     - 1
     -
   * - 0.50
     - 0.7
     - free
     - 4
     - 3.41
   * - 0.45
     - 0.8
     - 50%
     - 0
     - 3.66
   * - 0.45
     - 0.7
     - 50%
     - 0
     - 3.63
   * - 0.40
     - 0.8
     - 50%
     - 2
     - 4.01
   * - 0.50
     - 0.8
     - 50%
     - 0, then 2
     - 3.49
   * - 0.50
     - 0.8
     - no cells
     - 1
     - 3.60
   * - 0.50
     - 0.7
     - 50%
     - 0
     - 3.51

A routability target of 1.0 means the placer's default. Lowering the Metal2
adjustment to 0.60 or 0.55 instead left 1 to 22 tracks over, depending on the
placement. The residue of one to four tracks moves between runs (the row at
0.50 and 0.8 was clean once and left 2 tracks after a change in the clock
tree stage), so the chosen setting was taken where its neighbours were clean
too. With it, all three global routes of the stage (after the tree, after
repair and after antenna repair) had no overflow on both outlines. Setup at
global route was 1.65 ns against 1.61 ns for the denser placement, and the
detailed wire grew from 2.53 to 2.69 m.

``flow/route.tcl`` now stops when the congestion report of any of its global
routes lists a gcell edge, and does not start detailed routing.

Not checked: the placement density was not tried at the smaller outline
beyond the setting above, which routed clean there as well.
