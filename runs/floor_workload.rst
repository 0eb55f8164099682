Threshold floor on the sustained workload
=========================================

Selected floor: 9 on every segment

These are counts from the reference model of the third revision
(``seamark_dhc_floor``), run on the sustained workload with its own edges,
allowances (4, 8, 16 and 16) and skew table. They are model counts, not
measurements of the RTL. The floor revision's testbench checks the RTL
against the same model through the ``workload_floor`` case, whose expected
defect beats flag 458 pixels (457 defect pixels and 1 noise pixel).

A defect pixel lies inside the rectangle of one of the workload's 192
defects, and a noise pixel is any other pixel. The rectangles do not
overlap, so the image has 557 defect pixels and 130,515 noise pixels. A
defect pixel stays a defect pixel when clipping to 0 to 255 has cut its
amplitude. No defect lost its whole effect to clipping, but 96 defect
pixels reached 0 or 255, and the "clipped" column counts those. A pixel is
flagged when its defect beat gives class 1 or 2.

Command
-------

The model is the base's ``model/`` with ``eco/floor/model.patch`` applied.
Where the floor revision's build has made its patched copy, the figures come
from ``python3 build/floor/src/model/floor_figures.py 0 9``. Without make,
from the top of the repository (Python 3.11.7, NumPy 2.4.6)::

    mkdir -p build/floor_model
    cp -r model build/floor_model/
    patch -p1 -d build/floor_model < eco/floor/model.patch
    python3 build/floor_model/model/floor_figures.py 0 9

It runs in about 5 s and prints a line for each segment and floor. The
totals are::

    floor  segment  noise flagged   defect flagged   clipped flagged
        0      all   1995 of 130515   468 of  557       86 of  96
        9      all      1 of 130515   457 of  557       75 of  96

``python3 model/test_model.py`` in the patched copy asserts both totals.

Results
-------

With no floor the model gives exactly the figure of the design review's
known weaknesses: 1,995 noise pixels flagged besides 468 of the 557 defect
pixels. The flagged noise pixels have differences of 2 to 10, and 1,504 of
them lie in cells with fewer than 500 pixels a tile, where the tails seldom
exceed the allowance and the thresholds fall back to -1 and +1.

A floor of 9 leaves one noise pixel flagged, in segment 2 at gray bin 11 (the
4-pixel lines, about 245 pixels a tile) with a difference of -10, the
largest noise difference in the image. It costs 11 defect pixels, all in
segment 2, and all of them bright defects on the pad gray of 248 that were
clipped to 255 and kept a difference of only 6 to 8. No defect pixel that
clipping left alone changes. The floor flags no pixel that the base left
unflagged.

.. list-table::
   :header-rows: 1

   * - segment
     - noise pixels
     - noise flagged, floor 0
     - noise flagged, floor 9
     - defect pixels
     - defect flagged, floor 0
     - defect flagged, floor 9
     - clipped flagged, floor 0
     - clipped flagged, floor 9
   * - 0
     - 32,604
     - 78
     - 0
     - 164
     - 87
     - 87
     - 15 of 22
     - 15 of 22
   * - 1
     - 32,628
     - 328
     - 0
     - 140
     - 139
     - 139
     - 37 of 38
     - 37 of 38
   * - 2
     - 32,618
     - 894
     - 1
     - 150
     - 140
     - 129
     - 27 of 29
     - 16 of 29
   * - 3
     - 32,665
     - 695
     - 0
     - 103
     - 102
     - 102
     - 7 of 7
     - 7 of 7
   * - all
     - 130,515
     - 1,995
     - 1
     - 557
     - 468
     - 457
     - 86 of 96
     - 75 of 96

The 89 defect pixels that stay unflagged at either floor lie in cells whose
thresholds are already beyond them. Most of them (77) are in segment 0,
whose allowance is 4: where one tile puts more than 4 defect pixels of one
sign in a line, space or strap cell (gray bins 12, 4 and 2), the threshold
moves out past them. The floor does not touch those cells.

For the choice of the floor, the same command with floors 6 and 12 gives
197 and 0 noise pixels flagged, and 466 and 456 defect pixels.

Not covered
-----------

The RTL of the floor revision was not run for this record. The split of
clipped pixels uses the test gray at 0 or 255 inside a rectangle. A scratch
comparison with the test image before the defects were added gave the same
96 pixels, but that comparison is not kept in the model.
