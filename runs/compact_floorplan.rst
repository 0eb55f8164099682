Compact derivative: floorplan and routing trials
================================================

The derivative must fit the grade's function into a die of at most
2,980,000 um² at a width to height of 1.7 to 1.9. The stacks set the least
core height (1,071.86 um with their channels and gap), so each trial chose
the south band's height and took the width from the area, and was judged
at global route after the clock tree, with the layer capacities that every
revision uses (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15 held back).
All trials ran from the same synthesis at 8.333 ns (26,822 cells, 24,777
logic), each in a folder of its own, and each takes about 25 s to global
route on 8 threads. The route stage spreads the cells around a few
overflowing gcell edges and routes again, at most twice; the table gives
the overflow of each global route (edges over / tracks over) and the
tightest area that the router names.

.. list-table::
   :header-rows: 1
   :widths: 6 16 34 22 22

   * - trial
     - core, band, column
     - settings over the grade's
     - overflow by route
     - tightest area
   * - A
     - 4,774 x 335; 194 um; 913 um
     - straps at x = 34.08 + 50k um, stack corners 40 um at 50%
     - 19/22, stage stopped
     - (1612.8, 604.8) 93%; overflow at the west stack's corner
   * - B
     - 4,644 x 344; 228 um; 858 um
     - straps at 20.08 + 50k
     - 41/47, stopped
     - (1526.4, 489.6) 92%, the east stack's lower channel mouth
   * - C
     - as A
     - corners 80 um
     - 13/14, 11/12, 11/12
     - (648.0, 144.0) 96%
   * - D
     - as A
     - corners 80 um, straps at 20.08 + 50k
     - 4/4, 2/4, 3/4
     - (662.4, 144.0) 96%
   * - E
     - as B
     - corners 80 um, straps at 20.08 + 50k
     - 124/207
     - (1540.8, 460.8) 97%
   * - F
     - as D
     - channel mouths at 50% (temporary code)
     - 28/29
     - (777.6, 187.2) 93%; bank cells pushed deeper into the channels
   * - D2
     - as D
     - corners at 35%
     - 6/7, 5/5, 6/6
     - (676.8, 100.8) 86%
   * - D3
     - as D
     - Metal3 0.45 held back
     - 2/2, 3/3, 2/2
     - (662.4, 144.0) 95%
   * - H
     - 4,732 x 338; 206 um; 900 um
     - corners 80 um, straps at 20.08 + 50k
     - 2/2, 4/4, 3/3
     - (662.4, 158.4) 92%
   * - I
     - as D
     - corners also 80 um under the stack (temporary code)
     - 4/4, 7/7, 6/6
     - (676.8, 86.4) 95%
   * - J
     - as D
     - Metal3 0.40 held back
     - 1/1, 2/2, 2/2
     - (662.4, 158.4) 101%
   * - L
     - as D
     - register file flops in a region at x 700 to 1,000, y 205 to 560 um
     - 565/1,380
     - (0.0, 201.6) 138%
   * - M
     - as D
     - spreading by 3 sites within 30 um (temporary code)
     - 4/4, 8/8, 12/12
     - (374.4, 115.2) 86%
   * - N, O
     - as D
     - the band under both stacks at 40% and 35% (temporary code)
     - 2,348 and 2,309 edges
     - 158% and 135%, cells pushed into the channels
   * - Q
     - as D
     - straps at 150 um pitch, x = 58.08 + 75k
     - 4/4, 2/2, 3/3
     - (662.4, 158.4) 97%
   * - Q2
     - as Q
     - corners 40 um
     - 12/15, 8/9, 8/9
     - (748.8, 187.2) 88%
   * - R1, R2
     - as D and Q
     - channels of 83.16 um (22 rows), band 209.56 um
     - 11/12 to 14/16
     - 95 to 97%, bank logic spilled at the mouths
   * - S, S3
     - as D and Q
     - placement's routes judged on the derated capacity (temporary code)
     - 5/5 to 13/13
     - 96 to 100%
   * - T, T2
     - as D
     - read data flops in a region south-west of the column
     - 10/10, 22/22
     - 87 to 94%
   * - U, U2
     - as D and Q
     - placement density 0.46
     - 2/2 and 17/20 at the end
     - 91 and 96%
   * - V, V2
     - as D
     - the register file's configuration flops (and in V2 its counters) in a
       region of the column's south-west, x 705 to 1,105 (1,205) um, y 215
       to 700 (760) um
     - 71/99 and 255 edges, stopped
     - (604.8, 0.0) 90% at the input pins; (676.8, 432.0) 134%

Timing was never what limited a trial. After the clock tree (slow corner
for setup, fast for hold, placement's parasitics), every trial kept hold at
the repair margin of +0.100 ns (R2 +0.098 ns), and setup as follows, with
the start of its worst path:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - trial
     - setup (ns)
     - worst path starts at
   * - A
     - +1.598
     - (not kept)
   * - B, E
     - +1.541, +1.430
     - ``pix_valid``; the threshold search's select register
   * - C, D, D2, D3
     - +0.878, +1.102, +1.581, +1.102
     - a register file edge byte; an SRAM's read data (D, D2, D3)
   * - F, H, I, J
     - +0.652, +0.881, +0.979, +1.102
     - the core reset synchronizer; an input stage beat register; the reset
       synchronizer; an SRAM's read data
   * - L, M, N, O
     - +0.862, +1.102, +0.936, +1.214
     - the reset synchronizer; an SRAM; a register file edge byte;
       ``pix_valid``
   * - Q, Q2, R1, R2
     - +1.372, +1.408, +1.354, +1.361
     - the threshold search; ``dfo_ready``; ``def_ready``; ``hold_addr``
   * - S, S3, T, T2
     - +1.232, +1.641, +1.500, +1.356
     - SRAM read data; SRAM read data; an input stage beat register; SRAM
       read data
   * - U, U2, V, V2
     - +1.265, +1.324, +1.055, +1.183
     - the threshold search; the threshold search; SRAM read data; an input
       stage beat register

What limits. Every trial at this die ended at the west stack's inner
corner over the south band, at x 662 to 691 um and y 100 to 200 um, unless
something else broke first. The cells there are almost all the register
file's: of 520 cells in the box x 560 to 695, y 100 to 205 um, 462 are
register file flops or logic that reaches them within four nets. About 550
nets cross the line x = 650 um inside the band, most of them short (median
span 153 um), so the overflow is the local wiring of the read mux and the
configuration registers where the band's wires turn north, and the band
there is placed at the target density of 0.5. A congestion map from the
routing guides of D showed the band under the west stack as the one place
where horizontal demand stays high along the whole length, with vertical
demand along both stacks' inner edges. A taller band (B, E) cures that
corner, but the narrower column then overflows the east stack's lower
channel mouth, where the table meets the banks. Moving the straps (D, Q),
lowering the density of the band, the mouths or the whole placement, and
lowering the layers' reserve (D3, J) each moved the one or two tracks
rather than removing them; large partial blockages (N, O) and regions (L,
T, V) made the placer push cells into the channels or onto the pins. V and
V2 tried the design review's proposal (CR-2) of keeping only the port
interface under the west stack, with the configuration registers held
east of the corner.

Decision. D is kept: the largest die that the limit allows, a south band
of 194.44 um, stack corners held to half density over 80 um and the straps
at x = 20.08 + 50k um, 25 um either side of the west stack's inner edge.
D's detailed route, started from its last global route (three edges, one
or two tracks each over the derated capacity, every edge with free tracks),
closed with no violation and left setup at +1.162 ns and hold at +0.097 ns
(fast) on global routes before extraction. So the derivative lets up to four
such edges through to detailed routing (``ROUTE_OVERFLOW_LIMIT`` = 4 in
``compact/config.mk``), and every other revision still lets none through.
The route stage names the edges that it lets through in its log
(``Overflow accepted for detailed routing``). A smaller die was not tried,
since the largest is already at the limit of global routing at this corner.

Not kept: the trials' temporary code (channel-mouth and band densities,
wider spreading, corners under the stack, the placement's derated routes)
was taken out again; only the route stage's limit stayed.
