Bank scheduler throughput in the reference model
================================================

Selected scheduler: hold register

These are counts from the cycle model in ``model/throughput.py``, run on the
sustained workload and on the directed images before any scheduler RTL
exists. They are model counts, not measurements of the RTL, and the bench's
``FIGURE pixels_per_kcycle`` on the RTL is what sign-off reads.

After this study, and before any RTL was measured, the interface document's
skew rule was replaced by the "beat rule" below, because it did better on the
workload. In the tables, "interface rule" is the first rule (cells that touch
at an edge, set 4 apart), which ``model/make_cases.py --skew-rule edge`` still
writes.

On the workload with the skew that the interface document's rule gives, the
plain stall reaches 3.74 pixels a cycle but loses 281 cycles a tile to
conflicts on average and 324 at worst, over the plan's 300-cycle share in
four of eight tiles. Its margin over 3.5 pixels a cycle is 7%, and a noisier
image takes most of it (3.64 at a difference noise of 3.5 gray levels). The
hold register loses 56 cycles a tile on average and 81 at worst, and gives
3.94 pixels a cycle. Neither scheduler helps without a programmed skew on the
directed images, and both do well with one.

How the model counts
--------------------

Each beat's pixels are coalesced on the bin key (segment, gray bin,
difference bin) and each vote goes to bank ``(b[2:0] + offset[s][g]) mod 8``.
A bank issues one vote a cycle.

* Plain stall. The beat stays at the scheduler until every vote has issued,
  so it costs one cycle for each vote beyond the first in its most loaded
  bank.
* Hold register. Each bank issues its held vote first, then the beat's. The
  beat moves on when no bank has more than one vote left over, and the left
  over vote goes into that bank's hold register. While a beat waits, each
  bank still issues one of its votes, but no vote enters a hold register.

The threshold pass of a tile reads and clears the 256 words of each bank.
A pass word takes the slot of a vote: it reads on port A in a cycle with no
vote read on that bank and clears on port B two cycles later, which is free
because no vote was read two cycles before. A bank may run at most two cells
(eight words) ahead of the slowest bank, the depth of the buffer that lines
the banks up. The pass starts three cycles after the tile's last vote
issues. It holds the whole scheduler for a cycle (held votes included)
whenever a bank has read fewer than ``256 * t / 1400`` words, ``t`` cycles
after the acceptance of the tile's last beat. The reads thus end by cycle
1,400, which leaves 100 cycles of the 1,500 for the last cell's searches and
its result write. The "longest pass" columns give the last clear, in cycles
after the last beat.

Every figure below is taken over the tiles after the first, as the bench's
figure is. Conflicts and pass stalls are cycles a tile, and pixels a cycle is
16,384 pixels a tile over the tile's cycles. The budget is at most 300
conflict cycles and 250 pass-stall cycles a tile, and 585 in all.

Sustained workload
------------------

The image is the one that the section "Sustained workload" of the
specification defines. "Interface rule" is the skew that the rule in the
interface document's "Skew offsets" gives for this image, and "beat rule" is
the rule proposed in that section of the specification.

==============  =============  ==============  =============  ===============  ============  ==============
skew            scheduler      conflicts mean  conflicts max  pass stalls max  longest pass  pixels a cycle
==============  =============  ==============  =============  ===============  ============  ==============
reset           plain stall    296             343            1                713           3.73
reset           hold register  44              60             1                847           3.96
interface rule  plain stall    281             324            1                1074          3.74
interface rule  hold register  56              81             6                1349          3.94
beat rule       plain stall    153             177            1                563           3.86
beat rule       hold register  6               9              1                603           3.99
==============  =============  ==============  =============  ===============  ============  ==============

Per tile, with the interface rule:

====  ===============  =================  ==============  ================
tile  plain conflicts  plain pass stalls  hold conflicts  hold pass stalls
====  ===============  =================  ==============  ================
0     315              0                  70              0
1     249              1                  44              1
2     324              1                  54              6
3     274              1                  58              1
4     311              0                  81              0
5     260              0                  52              1
6     311              1                  57              2
7     240              1                  44              1
====  ===============  =================  ==============  ================

Directed images
---------------

The directed images have lines and spaces of 2 to 6 pixels and the same
noise as the workload (a difference noise of about 2.1 gray levels). In the
first, lines at gray bin 3 lie on spaces at gray bin 11 in segment 0. In the
second, lines and spaces both have gray bin 7 and differ only in segment (1
and 2). The third repeats the edge beat of the design review's DR-11 on every
beat: two line pixels at gray bin 12 and difference bin 16 (+2 or +3), and
two space pixels at gray bin 3 and difference bin 17 (+4 or +5).

==============  =============  ==============  =============  ===============  ============  ==============
skew            scheduler      conflicts mean  conflicts max  pass stalls max  longest pass  pixels a cycle
==============  =============  ==============  =============  ===============  ============  ==============
reset           plain stall    1767            1767           105              1402          2.75
reset           hold register  1176            1176           246              1402          2.97
interface rule  plain stall    79              79             0                701           3.92
interface rule  hold register  0               0              0                719           4.00
beat rule       plain stall    79              79             0                701           3.92
beat rule       hold register  0               0              0                719           4.00
==============  =============  ==============  =============  ===============  ============  ==============

==============  =============  ==============  =============  ===============  ============  ==============
skew            scheduler      conflicts mean  conflicts max  pass stalls max  longest pass  pixels a cycle
==============  =============  ==============  =============  ===============  ============  ==============
reset           plain stall    1728            1728           118              1390          2.76
reset           hold register  1140            1140           246              1402          2.99
interface rule  plain stall    65              65             0                749           3.94
interface rule  hold register  1               1              0                772           4.00
beat rule       plain stall    65              65             0                749           3.94
beat rule       hold register  1               1              0                772           4.00
==============  =============  ==============  =============  ===============  ============  ==============

==============  =============  ==============  =============  ===============  ============  ==============
skew            scheduler      conflicts mean  conflicts max  pass stalls max  longest pass  pixels a cycle
==============  =============  ==============  =============  ===============  ============  ==============
reset           plain stall    4096            4096           256              1402          1.94
reset           hold register  4096            4096           256              1402          1.94
interface rule  plain stall    0               0              256              1402          3.76
interface rule  hold register  0               0              256              1402          3.76
beat rule       plain stall    0               0              256              1402          3.76
beat rule       hold register  0               0              256              1402          3.76
==============  =============  ==============  =============  ===============  ============  ==============

The testbench's conflicts case, which joins these images with a skew
programmed by the interface rule, gives no conflict cycles with the hold
register and 30 and 60 a tile with the plain stall.

With the reset skew, the first two images lose 1,100 to 1,800 cycles a tile
whichever scheduler runs, and the edge-beat image takes two cycles a beat,
as the design review predicted. A hold register cannot absorb a bank that
receives two votes on every beat. With either programmed skew the hold
register loses at most one cycle a tile to conflicts.

Noise sensitivity
-----------------

The same workload pattern with other noise levels (``sigma`` is the
per-image noise in gray levels, so the difference noise is 1.41 times larger).
With the interface rule the plain stall's mean is near or over the
300-cycle share at every level, so its worst tiles are over it.

===========  ==============  ====================  ====================  ===================  ===================
noise sigma  skew            plain conflicts mean  plain pixels a cycle  hold conflicts mean  hold pixels a cycle
===========  ==============  ====================  ====================  ===================  ===================
1.0          interface rule  329                   3.70                  158                  3.81
1.0          beat rule       49                    3.95                  3                    4.00
1.5          interface rule  281                   3.74                  56                   3.94
1.5          beat rule       153                   3.86                  6                    3.99
2.0          interface rule  316                   3.71                  28                   3.97
2.0          beat rule       271                   3.75                  11                   3.99
2.5          interface rule  411                   3.64                  27                   3.97
2.5          beat rule       373                   3.67                  14                   3.99
===========  ==============  ====================  ====================  ===================  ===================

Findings
--------

The hold register is selected. It meets 3.5 pixels a cycle with a margin of
about 12% on the workload, and its conflict count stays far inside the
300-cycle share at every noise level tried.

The pass stays well inside its share on the workload (6 cycles at most),
but its worst case is 256 cycles a tile, not 250. When one bank takes a
vote on every beat, as in the edge-beat image, that bank has no free slot
and every one of its 256 words costs a held cycle. The edge-beat image still
reaches 3.76 pixels a cycle, because it has no conflicts with a programmed
skew. The plan's 250-cycle share should be read as 256 for such images.
The functional cases whose tiles hold one bin key (the saturated tile of the
thresholds case, the late-tail and table-swap tiles) hit the same 256 cycles,
so they also exercise the pass's hold on the scheduler.

On the workload the pass ends its reads 1,349 cycles after the tile's last
beat at worst, close to the 1,400-cycle schedule, because the two-cell
alignment buffer keeps the fast banks near the slowest one and the slowest
bank then follows the schedule. ``PASS_MAX`` will therefore sit near 1,400
plus the searches of the last cell, and the pass RTL must finish the last
cell's searches and result write within 100 cycles of its last read.

The interface document's skew rule helps the directed images fully, but on
the workload it does worse than the reset skew with the hold register (56
against 44 conflict cycles a tile). The workload's edges have a one-pixel
transition at an intermediate gray, so an edge beat often holds three cells.
The rule sets line and space each 4 away from the transition cell, which
puts line and space on one offset. The beat rule, which weighs every pair of
cells that share a beat, brings the workload down to 6 conflict cycles a tile.

Not covered: the scheduler, bank and pass RTL, whose cycle counts can differ
from this model's in the first and last cycles of a tile. A pass that takes
only the lagging bank's slot, in place of holding the whole scheduler, was
not modelled.

The tables are printed by ``python3 model/throughput.py``.
