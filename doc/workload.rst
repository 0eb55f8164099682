Sustained workload
------------------

The sustained workload is a patterned-die image that the testbench streams
through the block to measure throughput, defect latency and the threshold
pass, and to give the activity for power. It is defined here before the RTL
is measured on it and is not changed to meet a figure. The generator is
``model/workload.py`` (``patterned_die``), and ``model/make_cases.py`` writes
it with its expected outputs to ``tests/cases/workload``.

Image
~~~~~

The image is 1,024 pixels wide and 128 lines tall, which is 256 beats a line
and 8 tiles of 16 lines. Pixels stream in raster order, four to a beat, with
the leftmost pixel of a beat in lane 0. Each of the four segments owns a band
of 256 columns, segment ``s`` at columns ``256s`` to ``256s + 255``, so every
line and every tile holds all four segments.

Each band repeats its own list of features from its left edge and cuts the
last repeat at its right edge. A feature is a column of one gray level. Pad
features are drawn only on lines with ``y mod 16 < 10`` and show the band's
space gray on the other lines. On lines with ``y mod 32 >= 28`` the whole
band is a horizontal strap of the band's strap gray. The gray level of gray
bin ``k`` is ``16k + 8``, the middle of the bin at ``GRAY_BINS`` = 16.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - segment
     - space bin
     - strap bin
     - features along the line, as width in pixels and gray bin (P marks a pad)
   * - 0
     - 4
     - 2
     - 5 at 12, 6 at 4, 5 at 12, 7 at 4, 20 at 12 (P), 9 at 4
   * - 1
     - 1
     - 0
     - 7 at 9, 9 at 1, 7 at 9, 11 at 1, 20 at 13 (P), 13 at 1
   * - 2
     - 3
     - 5
     - 32 at 15 (P), 16 at 3, 4 at 11, 6 at 3, 4 at 11, 16 at 3
   * - 3
     - 6
     - 8
     - 13 at 14, 27 at 6, 8 at 10, 24 at 6, 30 at 14 (P), 19 at 6

Optics blur every edge by one pixel. Where a pixel differs from its left
neighbour in the sharp pattern, it takes the mean of the two, rounded down.
A pixel that is not such a transition and differs from the pixel above takes
the mean of those two. The transition pixels fill gray bins that no feature
uses (for example bin 8 between lines at 12 and spaces at 4), so every gray
bin from 0 to 15 appears in the image.

Noise and defects
~~~~~~~~~~~~~~~~~

The reference and the test image are each the blurred pattern plus their
own noise, rounded to the nearest integer and clipped to 0 to 255. The noise
is normal with a standard deviation of 1.5 gray levels, so the difference
has a standard deviation of about 2.1 and falls in bins 13 to 17 of the reset
edges. Each tile then gets 24 defects in the test image, alternately dark
(first) and bright, with a height of 1 or 2 lines, a width of 1 to 3 pixels
and an amplitude of 25 to 90 gray levels, at uniform positions inside the
tile. The test image is clipped again after the defects are added.

All random draws come from NumPy's ``default_rng`` with seed 20261, in this
order: the reference noise, the test noise (each a whole-image array in
raster order), then for each tile and defect the amplitude, height, width,
line and column.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - difference edges
     - the reset values of the interface document, denser near zero
   * - allowances of segments 0 to 3
     - 4, 8, 16 and 16 pixels
   * - skew offsets
     - set by the interface document's rule, as applied below
   * - ``GRAY_BINS``
     - 16

The interface document's skew rule is applied to the blurred pattern
without noise. Two cells share a beat where they are left and right
neighbours within one beat of a line; neighbours from one line to the next are
not counted, because such pixels never share a beat. For the workload this
gives the offsets below (gray bins 0 to 15, left to right).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - segment
     - offsets
   * - 0
     - 0 1 2 5 5 5 6 2 0 1 2 3 3 5 6 7
   * - 1
     - 4 0 2 3 4 5 6 5 0 2 2 3 4 2 6 7
   * - 2
     - 0 1 1 4 1 0 6 7 4 7 4 2 4 5 6 1
   * - 3
     - 0 1 2 3 4 5 5 5 0 3 3 0 4 5 0 4

Bench run
~~~~~~~~~

The testbench programs the edges, allowances and skew table, sets the
enable and offers an input beat in every cycle, running at least six tiles
(the case holds eight). Its hub model starts to return tile ``k`` when the
first beat of input tile ``k + 2`` is accepted, offers one returning beat a
cycle, and returns the last two tiles once the input has ended.
``dfo_ready`` and ``def_ready`` stay high. Every outgoing, threshold and
defect value is checked against the case's files. The run prints three
figures, which sign-off reads as goals:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - line
     - measured as
     - goal
   * - ``FIGURE pixels_per_kcycle N``
     - accepted input pixels per 1,000 cycles, counted from the edge that
       accepts the last beat of the first tile to the edge that accepts the
       last input beat, rounded down
     - at least 3,500
   * - ``FIGURE defect_latency_cycles N``
     - the largest number of clock edges from the acceptance of a returning
       beat to the acceptance of its defect beat
     - at most 5
   * - ``FIGURE threshold_pass_cycles N``
     - ``PASS_MAX`` read at the end of the run
     - at most 1,500

The reference model's cycle count for the hold-register scheduler on this
image is 3.94 pixels a cycle (about 3,940 pixels per 1,000 cycles), with 56
conflict cycles and at most 6 pass-stall cycles a tile. It is a model count,
not a measurement of the RTL.

Choice of the skew rule
~~~~~~~~~~~~~~~~~~~~~~~

A first rule looked only at cells that touch, and set the two cells of each
edge 4 apart. At a blurred edge a beat often holds three cells (line,
transition and space), and that rule put line and space on one offset, so on
this workload it did worse than the reset skew with the hold register. The
rule in the interface document weighs every pair of cells that share a beat
instead, and was adopted before any RTL was measured on the image. The
reference model's counts for the three choices are below.
``model/make_cases.py --skew-rule edge`` writes the workload with the first
rule, for comparison.

.. list-table::
   :header-rows: 1

   * - skew on the workload
     - plain stall conflicts a tile
     - hold register conflicts a tile
     - hold register pixels a cycle
   * - reset (gray bin mod 8)
     - 296
     - 44
     - 3.96
   * - first rule (touching cells only)
     - 281
     - 56
     - 3.94
   * - interface document's rule (beats shared)
     - 153
     - 6
     - 3.99

On the directed images of the throughput study both rules put the two cells
4 apart (which cell moves differs), and the hold register loses at most one
cycle a tile to conflicts with either.

Threshold floor
~~~~~~~~~~~~~~~

Without a floor the workload's sparse cells flag noise. A cell of a few
hundred pixels a tile, such as a transition gray at a blurred edge, rarely
puts more than its allowance beyond the zero bin, so both thresholds fall
back to -1 and +1 and every pixel with a difference of 2 or more is flagged.
The reference model counts 1,995 such noise pixels over the eight tiles,
three quarters of them in cells with fewer than 500 pixels a tile.

The third revision's floor is set from the noise alone. The difference has a
standard deviation of about 2.1 gray levels (2.16 with the rounding of both
images), so four standard deviations are 8.7 gray levels, and the smallest
floor above that, 9, is programmed on all four segments. A noise pixel is then
flagged only at a difference of 10 or more, 4.4 standard deviations out,
which a normal distribution reaches about once in 90,000 pixels, or about
1.5 times over the image. The weakest defect, at 25 gray levels, stays 16
levels (7.4 standard deviations) above the floor, so on this image the
floor hides only defect pixels that clipping has already cut down. The
lowest floor that reaches four standard deviations is taken, because a floor
applies to every cell, including the well-filled ones whose own thresholds
would flag a weaker defect.

The table gives the model's counts for no floor, the chosen floor, and one
floor on each side of it. A noise pixel is one that no defect covers
(130,515 pixels), and a defect pixel one inside a defect's rectangle (557
pixels), counted as such even where clipping to 0 to 255 has cut its
amplitude. No defect loses its whole effect to clipping.

.. list-table::
   :header-rows: 1

   * - floor
     - noise pixels flagged
     - defect pixels flagged, of 557
   * - 0
     - 1,995
     - 468
   * - 6
     - 197
     - 466
   * - 9
     - 1
     - 457
   * - 12
     - 0
     - 456

At a floor of 6 (about three standard deviations) the noise still gives 25
flags a tile. At 9 one noise pixel is left, at the image's largest noise
difference of -10. The 11 defect pixels that the floor of 9 loses are all
bright defects on the brightest pad gray (248), clipped to 255 with a
difference of only 6 to 8. A floor of 12 removes the last noise pixel and
loses one more clipped defect pixel. The 89 defect pixels left unflagged
without a floor lie in cells whose own thresholds are beyond them, and no
floor changes those cells. The counts for each segment, and the command that
produces them, are in the run record "Threshold floor on the sustained
workload" (``runs/floor_workload.rst``). The testbench case
``workload_floor`` runs the workload at a floor of 9 on every segment.
