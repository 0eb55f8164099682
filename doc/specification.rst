Seamark-DHC specification
=========================

Seamark-DHC is one channel of the wafer-inspection chip's die-to-die defect
classifier. It takes four pixels a beat from the stream hub, sends their
difference image to frame memory, builds a histogram of differences for each
segment and gray bin over a tile, turns each finished histogram into dark and
bright thresholds, and classifies the difference image against them when the
hub returns it two tiles later. The block is implemented flat as one level,
``seamark_dhc``, in IHP SG13G2 at 120 MHz. Its ports and registers are in the
interface document.

Function
--------

Difference and bins
~~~~~~~~~~~~~~~~~~~

For each pixel with test gray ``t``, reference gray ``r`` and segment ``s``:

* difference ``d = clamp(t - r, -127, 127)``;
* gray bin ``g = floor(r * GRAY_BINS / 256)``;
* difference bin ``b`` = the number of edges ``e[i]`` (``i`` = 0 to 30) with
  ``e[i] <= d``.

With rising edges, bin 0 holds ``d < e[0]``, bin ``i+1`` holds
``e[i] <= d < e[i+1]`` and bin 31 holds ``d >= e[30]``, so ``e[i]`` is the lower
edge of bin ``i+1``. The bin count is defined for any edge table, rising or
not. The bin key of a pixel is (``s``, ``g``, ``b``), eleven bits.

The zero bin ``z`` is the bin of ``d = 0``, the number of edges at or below 0.

Histogram
~~~~~~~~~

Each tile adds its pixels to one of two histogram sets, set ``n mod 2`` for
input tile ``n``. A set holds one count for each bin key, 14 bits wide,
saturating at 16,383. The threshold pass of tile ``n`` reads the set, clears it
to zero and computes the thresholds of every segment and gray bin from it.
The set is then free for tile ``n+2``.

Thresholds
~~~~~~~~~~

For one segment ``s`` and gray bin ``g`` let ``c[0..31]`` be the tile's counts and
``A`` the allowance of segment ``s``. Take ``e[-1] = -128`` and ``e[31] = 128``.

* Dark search. Going up from bin 0, let ``kd`` be the first bin ``k <= z`` at
  which ``c[0] + ... + c[k] > A``. If there is none, ``kd = z``. The dark
  threshold is ``e[kd-1]``.
* Bright search. Going down from bin 31, let ``kb`` be the first bin ``k >= z``
  at which ``c[k] + ... + c[31] > A``. If there is none, ``kb = z``. The bright
  threshold is ``e[kb] - 1``.

Both thresholds are stored as 8-bit two's complement values (``e[kb] - 1``
taken modulo 256, which matters only for a table that does not rise). Sums are
exact. With rising edges the dark threshold is at most 0, the bright threshold
is at least 0, and the pixels flagged on each side of one tile number at most
``A``, because the flagged bins are those below ``kd`` and above ``kb``.

A side whose tail never exceeds the allowance gets the edge of the zero bin,
not the end of the range. This keeps a few defects flagged when the rest of
the cell's pixels lie on the other side of zero. The end values -128 and +127
appear only where the zero bin is bin 0 or bin 31, or where bin 0 or bin 31
already exceeds the allowance.

Worked example, with the reset edges (zero bin 15 holds -1 to +1) and
``A = 2``: three pixels at -2, 0 and +3 fall in bins 14 (-3 to -2), 15 (-1 to
+1) and 16 (+2 to +3). Going up, the running
count is 1 at bin 14 and 2 at bin 15, never above 2, so ``kd = 15`` and the dark
threshold is ``e[14] = -1``. Going down, the count is 1 at bin 16 and 2 at bin
15, so ``kb = 15`` and the bright threshold is ``e[15] - 1 = 1``. The pixel at -2
is dark with excess 1 and the one at +3 is bright with excess 2; the one at 0
is neither. With ``A = 0`` the
dark search stops at bin 14 (count 1 > 0), giving ``e[13] = -3``, so the pixel
at -2 is not flagged, and the bright search stops at bin 16, giving
``e[16] - 1 = 3``.

Classification
~~~~~~~~~~~~~~

A returning pixel with difference ``d``, gray bin ``g`` and segment ``s`` of
returning tile ``k`` is looked up in tile ``k``'s thresholds ``D`` (dark) and
``B`` (bright), read as signed values:

* dark (class 1) if ``d < D``, with excess ``min(D - d, 63)``;
* bright (class 2) if ``d > B``, with excess ``min(d - B, 63)``;
* otherwise class 0 with excess 0.

Dark is tested first, so a table that does not rise still gives one class. A
gray bin at or above ``GRAY_BINS`` gives class 0. The difference is taken as
it arrives, -128 included.

Throughput
~~~~~~~~~~

The pixels of a beat that share a bin key are merged into one vote with a count
of 1 to 4. Each vote goes to bank ``(b[2:0] + offset[s][g]) mod 8`` at word
``{set, s, g, b[4:3]}``. A beat moves on in one cycle when no bank receives
more votes than it can issue and hold (see the bank scheduler below) and the
threshold pass is not holding the scheduler.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
   * - ``reg_clk``
     - ``reg_clk``
     - 25 ns (40 MHz), asynchronous to ``clk``
     - 40 ns

In ``func``, ``scan_en`` and ``test_mode`` are held at 0. In ``shift``,
``test_mode`` is held at 1 and ``scan_en`` is free, so both the shift and the
capture paths are timed at 25 MHz. Setup uncertainty is 0.25 ns and hold
uncertainty 0.05 ns in every mode, with 5% derates early and late.

Unit interfaces
---------------

The top connects the units below. All run on ``clk`` except the register port
side of ``dhc_reg_if``. ``enable`` is ``CTRL.enable``; every unit treats
``enable`` low as a synchronous clear of its stream, pass and table state.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job and main connections
   * - ``dhc_input_stage``
     - registers ``pix_*``, drives ``pix_ready`` from a flop, holds one beat
       of skid, counts beats of the tile and tags the last; applies the tile
       gates of the interface document
   * - ``dhc_diff_unit``
     - two stages: difference and gray bin, then the thermometer of 31 edges
       and its count; output beat of four (``d``, ``g``, ``s``, ``b``) and the
       last-of-tile tag
   * - ``dhc_out_stream``
     - small FIFO to ``dfo_*``; its almost-full stalls the pipeline
   * - ``dhc_coalescer``
     - merges pixels with equal keys into up to four votes (key, count 1 to 4)
   * - ``dhc_bank_scheduler``
     - maps votes to banks through the skew table and issues them, with the
       stall back to the input stage
   * - ``dhc_vote_transport``
     - one register stage from the scheduler to each bank
   * - ``dhc_hist_bank`` (8)
     - read-modify-write of its SRAM with two-source forwarding, the clear of
       all 512 words, and the pass's port cycles
   * - ``dhc_sram_512x32``
     - wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - ``dhc_threshold_pass``
     - reads and clears the finished set, lines the banks up, runs both
       searches and writes the result buffer
   * - ``dhc_threshold_table``
     - result buffer, shadow and active copies, and the returning-stream tile
       gate
   * - ``dhc_classifier``
     - four lanes of lookup and compare, ``def_*`` output
   * - ``dhc_reg_if``
     - the ``reg_clk`` side of the register port and its crossing
   * - ``dhc_reg_file``
     - the registers of the interface document, in the core domain
   * - ``dhc_sync``, ``dhc_reset_sync``, ``dhc_clock_gate``
     - two-stage synchronizer, reset synchronizer with the ``test_mode``
       bypass, and the clock gate on ``sg13g2_slgcp_1``
