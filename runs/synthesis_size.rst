First synthesis and the gray-bin count
======================================

The first synthesis of the whole RTL (commit 3677fba, slow corner, 8.333 ns,
registers kept one for one with the RTL) gave 24,145 logic cells, counted
without buffers, ties and the eight SRAMs. The requirements estimate about
31,000 cells and let ``GRAY_BINS`` move the count, within 12 to 16. Fewer gray
bins shrink the three threshold tables and the lookup, so 16 is already the
setting nearest 31,000, and the design stays 22% under the estimate at the top
of the range. Nothing was added to reach the estimate.

After the difference unit was split (commit 166b7e9) the counts were:

.. list-table::
   :header-rows: 1

   * - ``GRAY_BINS``
     - logic cells
     - all cells
     - registers
     - clock gates
     - logic area (um2)
   * - 16
     - 24,278
     - 26,300
     - 7,223
     - 305
     - 526,417
   * - 12
     - 23,463
     - 25,093
     - 6,463
     - 257
     - 485,579

"All cells" adds 2,004 buffers (1,612 at 12), 10 tie cells and the 8 SRAMs.
The three threshold tables (result buffer, shadow and active copies) hold
3,072 flip-flops at 16 gray bins, and the pass's line-up buffer 896, which is
why registers are over a quarter of the logic. ``GRAY_BINS`` stays at 16.

The counts come from ``build/synth/counts.rpt`` (``make synth``, and
``make synth GRAY_BINS=12 SYNTH_DIR=build/synth12`` for the second row).
