Derivative with 512x16 memories: floorplan trials
=================================================

Eleven builds of ``seamark_dhc_x16`` compared two arrangements of the eight
512x16 SRAMs and then the die's size, and six more the channels' height,
from one synthesized netlist of the
derivative (24,815 logic cells, 707,853 um² of SRAM). Each went through
placement, the clock tree and global routing in a folder of its own
(``make GRADE=x16 FLOW_DIR=build/x16/trials/NAME/flow place route`` with
the settings in the table on the command line, at 4 threads, and at 8 for
E2s and E3s), and those that routed globally without overflow went on
through detailed routing. Trials A to E2 ran with the scan chains in the
serpentine order, E2s and E3s with the chains ordered by their pins (the
specification, "Derivative with 512x16 memories"). Every trial ran on
commits between a0f692f and c46fffd with the straps at the compact
derivative's offset, but Ax and A100x, which ran on c46fffd's flow with the
straps at the offset that puts the fewest in the corridors.

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 8 16 18

   * - trial
     - arrangement
     - die
     - placed
     - first routes over, edges over at the end
     - result
   * - A
     - rows, shared channel, 40 um corridors
     - 2,104.32 x 1,164.24 um, 2,449,934 um², 1.81
     - 59.8%
     - 11,086 tracks, 549 edges
     - overflow in the corridors
   * - A3
     - rows, south row pins down, 40 um corridors
     - as A
     - 59.8%
     - 8,314 tracks, 98 edges
     - overflow in the corridors
   * - A100
     - rows, shared channel, 100 um corridors
     - as A
     - 59.7%
     - 7,712 tracks, 4 edges after spreading twice
     - overflow at the middle corridor's mouth
   * - Ax
     - as A, two straps in corridors (offset 21.2 um)
     - as A
     - 59.8%
     - 9,618 tracks, 481 edges
     - overflow in the corridors
   * - A100x
     - as A100, two straps in each corridor (offset 0)
     - as A
     - 59.7%
     - 7,079 tracks, 1 edge after spreading twice
     - overflow at the east end of the south row
   * - E
     - stacks
     - as A
     - 59.5%
     - 4,207 tracks, none
     - detailed routing 0 violations
   * - E1
     - stacks
     - 2,045.28 x 1,149.12 um, 2,350,272 um², 1.78
     - 62.1%
     - 4,714 tracks, 3 edges after spreading twice
     - overflow at the west pins
   * - E2
     - stacks
     - 1,953.60 x 1,149.12 um, 2,244,922 um², 1.70
     - 65.0%
     - 4,661 tracks, none
     - detailed routing 0 violations
   * - E3p
     - stacks
     - 1,979.52 x 1,164.24 um, 2,304,636 um², 1.70
     - 63.3%
     - 4,573 tracks, none
     - detailed routing 0 violations
   * - E2s
     - stacks, chains by pins
     - as E2
     - 65.0%
     - 5,157 tracks, none
     - detailed routing 0 violations
   * - E3s
     - stacks, chains by pins
     - as E3p
     - 63.2%
     - 4,581 tracks, none
     - detailed routing 0 violations

Rows
----

With both rows along the north edge, every wire between a bank and the
logic passes one of the corridors between the south row's SRAMs or the two
row ends. Trial A's 549 overflowing edges all lie between y = 612 and
842 um, the height of the south row, at the corridors (x of about 600,
1,040 and 1,490 um) and their south mouths; the congestion report names
the pass buffer's words, the banks' read data and votes, and the clock
tree's leaves in them. In A the straps ran through the corridors, and 483
of the 549 edges lay within 10 um of one; with the straps' offset chosen to
put the fewest in the corridors (two of them, since the corridors lie at
different places in the 50 um pitch), Ax still overflowed 481 edges in the
same corridors. Widening the corridors to 100 um (A100) took the
row to 1,910 of the core's 2,084 um and still left 4 edges at the middle
corridor's mouth after two rounds of spreading, with 7,712 tracks over on
the first routes; with the straps moved (A100x, two straps in each corridor
whatever the offset) one edge at the row's east end stayed over, from
7,079 tracks over on the first routes. Such a row does not fit the
narrower dies that the stacks allow. Turning the south row's pins down to the logic (A3)
halved the corridors' load, but the north row's four banks still reach the
logic through them. The placed picture of A
(`x16_trial_rows.png <x16_trial_rows.png>`_) shows the corridors full of
cells and the dark strip of a strap column in the middle one.

Stacks
------

The compact derivative's stacks of four at the west and east edges leave
only 55 to 70 um under the stacks, but the narrower SRAMs leave a center
column of 1,120 to 1,270 um, and each channel opens into it. Trial E routed
with 4,207 tracks over on the first routes, under half of A's, and no edge
over at the end. The placed picture of E2s
(`x16_trial_stacks.png <x16_trial_stacks.png>`_) shows the bank logic in
the channels, the register interface in the band under the west stack and
the bus logic between the stacks.

Worst path after the clock tree, slow corner, ns (the full class tables
are from ``make path_classes`` on each trial's database):

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 12 42

   * - trial
     - SRAM read
     - SRAM inputs
     - bank loop
     - all
     - worst path
   * - A
     - +1.749
     - +1.793
     - +2.187
     - +1.472
     - the pass's threshold search, ``select_dark`` to ``sum_dark``
   * - A3
     - +1.350
     - +1.421
     - +2.124
     - +1.333
     - ``dfo_ready`` to the output stream's clock gate
   * - A100
     - +1.812
     - +1.961
     - +2.438
     - +1.757
     - the core reset's release to the register file
   * - E
     - +1.794
     - +1.482
     - +1.933
     - +1.372
     - the input stage to the difference unit's thermometer
   * - E2s
     - +1.818
     - +2.051
     - +2.304
     - +1.657
     - the input stage to the difference unit's thermometer
   * - E3s
     - +1.797
     - +1.767
     - +2.210
     - +1.653
     - ``dfo_ready`` to the output stream's clock gate

Timing limited no trial: every one had over +1.3 ns of setup after the
tree and +0.07 ns of hold at the fast corner. Routing decided, so the
stacks were kept.

Die size
--------

At the largest die (E) the stacks routed with room to spare, so the die was
made as small as the arrangement allows. The height cannot shrink much,
since the stacks take 1,071.86 um and the 95 west pins at their least pitch
take 40 um of the band under the west stack; the width is then the least at
1.70:1. The least height, 298 rows, leaves a band of 54.58 um. That die (E2,
E2s) and the one of 302 rows at 1.70 (E3p, E3s) routed clean every time.
E1, at 298 rows and 1.78:1, overflowed three edges at the die's west edge
between y = 65 and 86 um, just above the pins and under the west stack's
corner, where there is no cell to spread, and spreading did not clear them;
the same edges were clean in E2, whose netlist and pins are the same. At
298 rows the pins therefore have no margin there (design review, XR-4), so
the die was taken at 302 rows, which leave the pins 23 um under the stack's
corner: 1,979.52 x 1,164.24 um, 2,304,636 um² (5.9% under the limit of
2,450,000 um²), as in E3p and E3s. The signed-off build of that die routed
clean as well. Rows from 299 to 301 were not tried.

Six more builds at these two dies developed the scan chain order and are
not part of the comparison: E2p, E2q, E2r and E3q, E3r (chains out and back
from the pins, with first and last flops picked before the timing-driven
placement and, in E2r and E3r, from the register file's read data only,
which left the ends 150 to 660 um from the pins), and F (the ends picked
again after it, at the 298-row die). All of them routed clean.

Not tried: a taller band with the west pins at a wider pitch, and stacks of
two with a corridor at mid-height.

Ties and narrower channels
--------------------------

The design review found the 6,203 reset pins of the flops without a reset
hung on one tie through a tree of about 1,100 buffers and inverters (XR-2),
and channels that hold no hold buffers (XR-5). With a tie cell for every
constant input (``TIE_SEPARATION`` 5 um, 7,385 ties added before placement)
the 302-row die was built three times, and two dies with narrower channels
twice each, on commit b728631's flow with the settings on the command line.
Each trial's second and third builds change one setting that does not
concern the floorplan (the placement density, or the scan chains' band of
30 um in place of 40 um), to see whether a clean route holds when the
placement moves a little. The same builds at 4 and 8 threads gave the same
reports, so the thread count is no such test.

.. list-table::
   :header-rows: 1
   :widths: 10 26 28 10 14 12

   * - trial
     - channels, rows
     - die
     - placed
     - first routes over
     - result
   * - T1
     - 90.72 um, 302
     - 1,979.52 x 1,164.24 um, 2,304,636 um²
     - 64.9%
     - 4,223 tracks
     - clean
   * - T1d
     - as T1, density 0.52
     - as T1
     - 64.9%
     - 3,265 tracks
     - clean
   * - T1s
     - as T1, scan band 30 um
     - as T1
     - 64.9%
     - 4,394 tracks
     - clean
   * - C75
     - 75.6 um, 294
     - 1,928.16 x 1,134.00 um, 2,186,533 um²
     - 68.5%
     - 4,420 tracks
     - 1 edge after spreading twice
   * - C68
     - 68.04 um, 290
     - 1,902.24 x 1,118.88 um, 2,128,381 um²
     - 70.3%
     - 4,210 tracks
     - clean
   * - C68s
     - as C68, scan band 30 um
     - as C68
     - 70.3%
     - 4,143 tracks
     - 4 edges after spreading twice

C75 and C68s overflowed at the east stack's lower channel and its mouth
(x of about 1,483 to 1,570 um, y of 310 to 382 um), where the channel's
two banks meet the center column. (A build of C68 with the density at 0.52
placed exactly as C68 and is not counted.) A die that overflows when the
scan chains' bands change has no margin, so the channels stay at 90.72 um
and the die at 302 rows, which routed clean in all three builds; the split
ties were kept.
