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

Threshold floor (third revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third revision, ``seamark_dhc_floor``, adds a floor under the thresholds
of each segment. The base and the second stepping have no floor, and their
thresholds are exactly those of the rules above. A cell with no more pixels
on one side than its allowance falls back to the zero bin's edge, which flags
noise pixels just outside the zero bin. The floor keeps such pixels
unflagged without touching cells whose tails are wide.

Let ``F[s]`` be the value of ``FLOOR`` register ``s`` (0 to 127), and ``D``
and ``B`` the dark and bright thresholds that the rules above give for
segment ``s`` and gray bin ``g``. With ``F[s] > 0`` the stored thresholds are

* ``D' = min(D, -F[s])``, and
* ``B' = max(B, F[s])``,

compared as signed 8-bit values. The clamp works on the stored 8-bit values,
so a bright threshold stored as +127 for ``e[kb] - 1 = -129`` stays +127.
With ``F[s] = 0`` the thresholds are ``D`` and ``B`` unchanged, for any edge
table, rising or not. Classification and excess then use ``D'`` and ``B'``
exactly as they use ``D`` and ``B``, so with ``F[s] > 0`` no pixel of segment
``s`` whose difference lies in ``-F[s]`` to ``+F[s]`` is flagged.

The clamp sits in the search's last stage, ahead of its result register, so
the value that the pass writes into the result buffer is already ``D'`` or
``B'``. The shadow and active copies, the lookup and the excess are those of
the base, and the pass keeps its length and the cycle of each write. Because
``FLOOR`` is locked while the enable is 1, every pass of one run uses the
floors held when the enable rose. A floor never lowers ``B`` or raises
``D``. With rising edges it only takes flags away. With a table that does not
rise it can turn a dark pixel bright: with ``D = +5``, ``B = -51`` and
``F = 3``, a pixel at +4 is dark with excess 1 without the floor and bright
with excess 1 with it.

The ``FLOOR`` flops have no clock gate of their own. They sit on ``clk``
with a load enable and reset to 0 asynchronously with ``rst_n``, because the
revision added them by ECO to a clock tree that could not change; the
revision's new layout with the fixes keeps them so. The locked
range of the register decode widens from 0x08-0x0B to 0x08-0x0F.

Worked example, continuing the one under "Thresholds" (reset edges,
``A = 2``, pixels at -2, 0 and +3, so ``D = -1`` and ``B = 1``). With
``F = 3`` the pass stores ``D' = min(-1, -3) = -3`` and
``B' = max(1, 3) = 3``. Now neither the pixel at -2 nor the one at +3 is
flagged, and a pixel at -5 would be dark with excess 2. With ``A = 0`` the
searches give ``D = -3`` and ``B = 3``, and ``F = 2`` leaves both as they
are. For a table that does not rise, a dark threshold of +5 with ``F = 3``
becomes -3, and a bright threshold of -7 becomes +3. At ``F = 127`` the
stored pair is ``D'`` = -128 or -127 and ``B'`` = 127, so only a returning
difference of -128 can still be flagged (dark, where ``D`` was -127 or more).

The workload figures with and without a floor, and the floor chosen for it,
are in the document "Sustained workload", section "Threshold floor".

Throughput
~~~~~~~~~~

The pixels of a beat that share a bin key are merged into one vote with a count
of 1 to 4. Each vote goes to bank ``(b[2:0] + offset[s][g]) mod 8`` at word
``{set, s, g, b[4:3]}``. A beat moves on in one cycle when no bank receives
more votes than it can issue and hold (see the bank scheduler under "Pipeline") and the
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
     - small FIFO to ``dfo_*``; its almost-full flag stops the input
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

Pipeline
--------

Everything in the core runs on ``clk``. Input beats flow through one
pipeline from ``pix`` to the histogram banks, with a branch to ``dfo``.
Returning beats flow through a second, short pipeline from ``dfr`` to ``def``.
The threshold pass and the threshold table join the two.

Input to banks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - stage
     - what happens
   * - input register and skid
     - A beat is accepted at an edge where ``pix_valid`` and ``pix_ready`` are
       high. ``pix_ready`` is a flop, so it falls one edge after a stall is
       seen, and the beat accepted at that edge waits in the one-beat skid
       register. The stage counts beats and tags the tile's last beat.
   * - difference stage 1
     - Saturated difference and gray bin of each lane.
   * - difference stage 2
     - Compare with the 31 edges (a thermometer code) and count the ones to get
       the difference bin. The beat then goes both to the outgoing FIFO and
       to the coalescer.
   * - outgoing stream
     - A small FIFO to ``dfo``. Its almost-full threshold leaves room for the
       beats already in flight, and stalls the input. In the base, the
       second stepping, the grade and the 512x16 derivative with its memory
       test revision the FIFO has a head and two entries and no such
       threshold: while it is full, both difference stages and the input
       hold (see "Fixes in the revisions that the chip takes").
   * - coalescer
     - Pixels of the beat with equal bin keys become one vote with a count
       of 1 to 4, so a beat gives one to four votes.
   * - bank scheduler
     - Maps each vote to its bank through the skew table and issues one
       vote a bank. A vote that meets another bin in its bank waits in that
       bank's one-vote hold register and issues in the next cycle, ahead of
       any later vote to the bank. The beat stalls only when a bank has more
       distinct bins than it can issue and hold, and the stall reaches the
       input stage in the same cycle.
   * - vote transport
     - One register per bank carries the vote from the center column to the
       bank's channel. It drives the SRAM's port A address.
   * - histogram bank
     - Read, capture, increment and write, below.

The bank's timing is fixed by the SRAM. Its clock-to-output at the slow corner
is about 6.6 ns of the 8.333 ns period, so read data can only be captured at
the next edge, and the increment gets a cycle of its own. For a vote read at
edge 0:

* At edge 0 port A reads the word, addressed by the transport register.
* At edge 1 ``A_DOUT`` is captured in the channel, next to its pin.
* Between edges 1 and 2 the forward mux picks the newest value of the word,
  the count is added and saturated at 16,383, and the sum drives ``B_DIN``
  directly.
* At edge 2 port B writes the word, and the sum is kept in the increment
  register. The value that the increment register held moves on to the write
  register.

A vote sees the SRAM's own data only if every earlier vote to its word wrote
before the edge at which it reads. The distance ``k`` in cycles from the
newest earlier vote to the same word decides the source:

.. list-table::
   :header-rows: 1

   * - ``k``
     - earlier vote writes at
     - read data at edge 0
     - source of the old count
   * - 1
     - edge 1
     - stale
     - increment register (the one-cycle loop)
   * - 2
     - edge 0
     - undefined (read and write of one word at one edge)
     - write register
   * - 3 or more
     - edge -1 or earlier
     - correct
     - the SRAM

So there are exactly two forwarding sources, and the newer one wins. A
register between the increment and ``B_DIN`` would move the write to edge 3,
make ``k = 3`` a hazard too and need a third source. The loop (increment register, forward mux, adder, saturation, back
to the increment register) and the stall from the scheduler back to the
input stage must each close in one cycle. Neither can take another stage.

Threshold pass and table
~~~~~~~~~~~~~~~~~~~~~~~~

The pass starts once every bank has written past the votes that carry the
last-of-tile tag. It reads the finished set on port A in cycles that carry
no vote. A port A cycle with no vote at edge ``t`` also leaves port B free at
edge ``t+2``, which is where the clear of the same word fits. No vote of the
current tile touches the finished set, so the pass needs no forwarding. Each
bank holds four words (``b[4:3]`` = 0 to 3) of every segment and gray bin,
256 words a set at 16 gray bins, and the bank of each count is ``(b[2:0] + offset) mod 8``
with the offset that the votes used. A small buffer collects the 32 counts of
one segment and gray bin from the eight banks, which progress separately. The
dark search then runs up from bin 0 and the bright search down from bin 31,
each stopping at the zero bin, and the two thresholds go to the result
buffer.

The result buffer, the shadow copy and the active copy each hold
4 x ``GRAY_BINS`` x 2 thresholds of 8 bits (1,024 flops at 16 gray bins). The
result buffer moves to the shadow copy in one cycle once the pass has ended
and the shadow copy is free. The active copy loads from the shadow copy at
the edge on which the first beat of a returning tile enters the lookup, with
the load enable taken from the stage before, so that beat is the first to use
the new thresholds.

Returning to defect
~~~~~~~~~~~~~~~~~~~

A returning beat is accepted into the returning register. The classifier
then looks up the two thresholds of each lane by segment and gray bin (a
64:1 mux for each threshold and lane at 16 gray bins), compares, forms class
and excess, and registers the defect beat. The lookup is split over pipeline
stages because one flop array fans out to four lanes. All of it must fit
within the five edges that the interface document allows from the acceptance
of the returning beat to the acceptance of its defect beat with ``def_ready``
high.

Throughput budget
-----------------

A tile is 4,096 beats and 16,384 pixels. At the required 3.5 pixels a cycle
it may take 16,384 / 3.5 = 4,681 cycles, so at most 4,681 - 4,096 = 585
cycles a tile may be lost. We split them as follows:

.. list-table::
   :header-rows: 1

   * - cause
     - share (cycles a tile)
   * - threshold pass holding the scheduler
     - 250
   * - bank conflicts
     - 300
   * - margin
     - 35

The pass needs 256 reads in each bank within 1,500 cycles. A beat gives at
most four votes for eight banks, so on average a bank is free in at least
half of its cycles, about 750 in the pass window, and the pass holds the
scheduler only when the votes pile onto one bank. Each cycle that it holds
frees every bank, so the pass can never cost more than 256 cycles a tile.
This holds in the four revisions that the chip takes. In the other five
the read schedule starts about 10 cycles before the pass, so a flat tile
costs 257 hold cycles and spread votes 2 a tile.
That exceeds the share by 6 cycles only when one bank takes a vote in nearly
every cycle of the window, as in a flat region that coalesces to one vote a
beat. Such a tile has no conflicts and still runs at
16,384 / (4,096 + 256) = 3.76 pixels a cycle.

A plain stall costs a cycle for every extra distinct bin in one bank. On 4 to
8 pixel features a quick estimate gave 3.0 to 3.4 pixels a cycle, that is 723
to 1,365 lost cycles a tile, far over the conflict share. The plan therefore
built the plain stall only if it reached 3.5 pixels a cycle with margin, and
the one-vote hold register otherwise. The reference model counted both
schedulers on the workload and on the directed images (lines and spaces 2 to
6 pixels wide, gray bins 8 apart, one gray in two segments) before any
scheduler RTL, and its run record, "Bank scheduler throughput in the
reference model", gives the counts. The plain stall came close to the
conflict share on average and exceeded it in half the workload's tiles,
while the hold register stayed far inside it, so the hold register is built.
The model's counts are not measurements of the RTL. The workload's
``pixels_per_kcycle`` figure on the RTL is what sign-off reads.

The SRAM clear (256 cycles) runs once after each core reset and each rise of
the enable, not once a tile. The first beat of tile ``n`` waits for the pass
of tile ``n-2``, which ends within 1,500 cycles of that tile's last beat,
while tile ``n-1`` takes at least 4,096 cycles, so this gate never stalls a
run that keeps up. In the five revisions without the fixes the bound holds
only while ``dfo_ready`` keeps up around a tile's last beat.

Timing budget
-------------

All budgets are at the slow corner (1.08 V, 125 C) with 0.25 ns setup
uncertainty and 5% derates. SRAM figures come from the slow Liberty view of
``RM_IHPSG13_2P_512x32_c2_bm_bist``, whose datasheet gives a clock-to-output
of 6.62 ns and whose tables give 6.45 to 6.71 ns for clock slews up to 65 ps
and loads up to 64 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - path
     - budget
   * - SRAM read to capture
     - 8.333 - 0.25 - 6.95 (6.62 ns + 5%) = 1.13 ns, less the capture flop's
       setup (0.17 to 0.32 ns) and the clock derates, leaves about 0.7 ns.
       The early SRAM clock adds about 1 ns, so about 1.7 ns remain for the
       wire from ``A_DOUT`` to its capture flop. The capture flop sits at its
       pin, and the SRAM clock pins must see a sharp edge, because the
       clock-to-output reaches 6.86 ns at 600 ps of clock slew.
   * - increment loop
     - 14-bit add, saturation, two address compares and the forward mux,
       within about 3 ns.
   * - into the SRAM
     - 8.333 - 1.0 (early SRAM clock) - 0.25 - 0.7 (flop clock-to-output)
       - 0.97 (worst enable setup in the table) = 5.4 ns at least. Address
       and data setup times are negative (-0.95 to -0.56 ns at usual slews),
       so those pins keep more.
   * - table lookup
     - index flops through a 64:1 mux for each threshold and lane, then the
       compare, split over two stages.
   * - wide bus ports
     - 8.333 - 3.3 - 0.25 = 4.78 ns from pin to flop or flop to pin, and
       8.333 - 4.2 - 0.25 = 3.88 ns with the ECO's budgets.
   * - register port
     - 25 - 11 - 0.25 = 13.75 ns on ``reg_clk``.
   * - clock-domain crossings
     - at most 8.0 ns, datapath only, through a synchronizer or on data held
       stable by the handshake.

The crossing bound is below one ``clk`` period, because data held by the
handshake is first sampled in the destination domain at least one period
after the synchronized control can arrive. Port budgets count from the mean
clock arrival at the port registers, so the tree's insertion delay does not
come out of them. We fix long paths in the RTL until the placed slack at the
slow corner, with scan flops, clock gates, derates and uncertainty, is within
about 5% of the period (0.42 ns).

Floorplan
---------

Size
~~~~

The requirements estimate about 31,000 standard cells as placed. The design
is planned at about 24,300 logic cells from synthesis at ``GRAY_BINS`` = 16,
counted without buffers, tie cells and the SRAMs; the run of commit 6f216d3
gave 24,414, of which 7,223 are flip-flops and 305 clock gates. Layout adds
port, repair and clock buffers, hold delay cells, one tie cell for each flop
without a reset and antenna diodes. As placed and routed, without fill:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - logic gates
     - 19,311
   * - scan flip-flops
     - 7,223
   * - clock gates
     - 305
   * - buffers (ports, repair, clock tree)
     - 5,438
   * - tie cells
     - 2,186
   * - hold delay cells
     - 141
   * - antenna diodes
     - 6
   * - total
     - 34,610

That is 12% over the estimate of 31,000, with every unit and all eight SRAMs
at full size; 12 gray bins would take about 800 logic cells off. The figures
are from the flow of commit 6d63689 (the targets table in the README names
the sign-off run). The sign-off limits plan 48,600 cells, twice the synthesized
estimate, as a ceiling, and sign-off holds the synthesized netlist to 1.5
times that plan.

Core area
~~~~~~~~~

Utilization is measured on the routed design as standard cells (without
fill) plus SRAMs, over the core area, and the target is 53%. The core is
sized from these parts:

.. list-table::
   :header-rows: 1

   * - part
     - area
   * - eight SRAMs of 685.49 x 219.77 um
     - 8 x 150,650 um² = 1.205 mm²
   * - synthesized cells
     - about 0.70 mm²
   * - scan flops (about 4,300 flops at 16.3 um² more each)
     - about 0.07 mm²
   * - clock tree and repairs (15 to 20% of the cells)
     - 0.12 to 0.15 mm²

With 15% growth, (1.205 + 0.77 x 1.15) / 0.53 = 3.95 mm², which at 1.8:1 is
about 2,670 x 1,480 um. With 20% it is 4.02 mm² (about 2,690 x 1,495 um). The
synthesis figure alone would give 52.6% on 3.62 mm², and the routed design
would then sit near 58%, so the outline is taken from the first full pass's
routed area and then stays fixed.

The first full pass (run record "First routed pass on the planned outline") routed
724,163 um² of cells without fill, less than the estimate because the
synthesized logic came to 0.53 mm². With the SRAMs that is 1.929 mm², and at
53% the core is 3.640 mm², which at 1.8:1 is 376 rows by 5,336 sites:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2,561.28 x 1,421.28 um (3,640,296 um²)
   * - die
     - 2,581.44 x 1,443.96 um
   * - routed cells without fill
     - 721,959 um² (34,723 cells)
   * - SRAMs
     - 1,205,201 um²
   * - routed utilization
     - 52.94%

The outline was fixed at RTL freeze and is held by the sign-off goals on the
core area and the utilization. The stacks still take 1,059 um of the
1,421 um core height, which leaves 362 um below them.

Arrangement
~~~~~~~~~~~

Each SRAM has every signal pin on its south edge (Metal2) and obstructs
Metal1 to Metal4. The data pins of one bit sit together, spread over the
whole 685 um width, and the address and control pins sit in the middle, from
307 to 378 um. The SRAMs stand in two stacks of four at the west and east
ends of the north side. From the north a stack holds an SRAM in R0 (pins
down), a channel of about 90 um (24 rows), an SRAM in MX (pins up), a small
gap back to back, an SRAM in R0, a second channel and an SRAM in MX. Four
SRAMs and two channels take 4 x 219.77 + 2 x 90 = 1,059 um, so a stack is
about 1,070 um tall, and 410 um of each edge is left below it.

Each channel holds the logic of the two banks whose pin edges face it,
bit-sliced, so that ``A_DOUT[i]``, the increment and ``B_DIN[i]`` of one bit
are local. The request registers sit near the address pins in the middle of
the edge. The channels open toward the center column, which is
2,561 - 2 x 685.49 = 1,190 um wide on the final outline (1,299 um on the planned one).
The column holds the data path in flow order:

* the input stage, difference unit and outgoing stream at the south-west,
  over their pins
* the coalescer and scheduler above them, between the channel mouths
* the threshold pass at the north
* the threshold table and classifier at the south-east, over the returning
  and defect pins

The register interface and register file sit in the south-west corner under
the west stack, beside their pins. The band under the east stack is kept
with room to spare for the ECO.

.. code-block:: text

     north
     +----------------+-----------------------------+----------------+
     | SRAM R0        |                             | SRAM R0        |
     | == channel ==> |       threshold pass        | <== channel == |
     | SRAM MX        |                             | SRAM MX        |
     | SRAM R0        |   coalescer and scheduler   | SRAM R0        |
     | == channel ==> |                             | <== channel == |
     | SRAM MX        |                             | SRAM MX        |
     +----------------+  input and      table and   +----------------+
     | register port  |  difference     classifier  | kept for the   |
     | and registers  |                             | ECO            |
     +----------------+-----------------------------+----------------+
      west edge pins     pix   dfo  clk  dfr   def      no pins
                                 south edge

Pins
~~~~

The wide buses take the middle of the south edge under the center column,
west to east: ``pix``, ``dfo``, ``clk`` and ``rst_n``, ``dfr``, ``def``, each
in bit order from bit 0 in the west, with each bus's valid and ready at its
west end. That is 226 pins, with a gap of one slot between groups, over the
1,291 um between the stacks' 4 um halos, a pitch of about 5.3 um on
Metal2. The east end of the south edge, about a quarter of its length
(670 um, under the east stack), carries no pin in the base, because the ECO
moves ``dfr`` there. The register port and test pins (95) stand on the west
edge below the west stack on Metal3, about 4.3 um apart over 410 um.

Power grid
----------

The standard cells take their supply from Metal1 follow-pin rails (0.44 um
wide, one every 3.78 um row). Via stacks carry each rail up to vertical
TopMetal1 straps, and the TopMetal1 straps are the block's ``VDD`` and
``VSS`` pins. The SRAMs bring their supply up as vertical Metal4 bands
(``VDD!`` and ``VSS!`` 40 each, ``VDDARRAY!`` 32, all 4.42 um wide).
Horizontal Metal5 straps form a macro grid over the stacks only, cross every
band and join the TopMetal1 straps above. ``VDDARRAY!`` joins ``VDD``. Its
bands start 53.4 um from the pin edge, so the straps that reach them must lie
over the array part of the macro.

The straps lie every 50 um, alternating ``VSS`` and ``VDD`` from x = 64.08 um,
so that none falls in the vertical routing corridors along the stacks' inner
edges. Each strap reaches the rails through via stacks of at most four cut
columns, which leave Metal2 and Metal4 tracks free in the strap's column
(run record "Strap columns at global route").

Metal5 is not used over the cells. Like Metal1 it runs horizontally, so a
strap of one net lies along a rail of the other net, covers that rail's via
stacks and cuts its rows off the grid. Over the SRAMs, Metal1 to Metal4 are
obstructed anyway, and the horizontal Metal5 is exactly what the vertical
bands need. Over the cells, Metal5 stays free for signals. TopMetal2 is left
to the chip.

The static drop may be 3% of the supply on each rail, 36 mV at the typical
corner's 1.20 V, at the workload's power. The chip feeds the TopMetal1
straps through its own TopMetal2 straps, and the two drops add, so we design
the block for about half the limit at its pins (18 mV) and leave the rest to
the chip. The sign-off's IR check feeds the grid only at the points where
the chip's straps cross the block's straps, not along their whole length.

For scale, the SRAMs' typical figure of 47.6 uW/MHz gives 5.7 mW for one
access a cycle, and at most four votes a cycle (eight accesses) give 46 mW.
With an estimated 30 to 50 mW in the cells the block draws about 100 mW,
about 80 mA, or 20 nA/um² over the core. A TopMetal1 strap (21 mohm/sq) of
width ``w`` every ``p`` um for its net, fed only at its two ends 1,480 um
apart, drops 20 nA/um² x ``p`` x (0.021 / ``w``) x 1,480² / 8 at mid-height.
With 6 um straps of each net every 100 um that is about 1.9 mV. The straps are
therefore sized for via stacks and routing, and the drop budget is spent
mainly in the via stacks and in the SRAM grid. These are estimates from the
typical view and the abstract. The IR check uses the measured workload power.

The feed points are four rows 360 um apart (y = 180, 540, 900 and 1,260 um),
at every strap of each net. With them the sign-off IR check measured 28.4 mW
on the workload and a drop of 0.95 mV (0.079%) on the worse rail (0.54 mV
before the via stacks were narrowed to four cut columns), far inside
the block's 18 mV share. The estimate above was high because the cells draw
about 20 mW, not 30 to 50.

Clock tree
----------

``clk`` enters at its pin in the middle of the south edge. The tree keeps a
fanout of at most 8 on IHP, on clock nets too. The sinks are about 4,300
flops (an estimate from the scan area), their clock gates and the 16 SRAM
clock pins. Each channel holds four SRAM clock pins (``A_CLK`` and ``B_CLK``
of two SRAMs, 29 um apart), so one buffer per channel serves them, and the
four channel buffers hang on a branch of their own.

That branch arrives about 1 ns before the registers at the slow corner, and
about 0.45 ns before them at the fast corner, where the same cells are about
twice as fast. From the SRAM's Liberty views:

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - clock to ``A_DOUT``, ``B_DOUT``
     - 6.45 to 6.71 ns
     - 2.35 to 2.46 ns
   * - hold on the addresses
     - 0.67 to 0.94 ns
     - 0.28 to 0.43 ns
   * - hold on the data
     - 0.92 to 1.07 ns
     - 0.35 to 0.42 ns
   * - hold on the enables
     - 0.35 to 0.51 ns
     - 0.16 to 0.28 ns
   * - setup on the addresses and data
     - -0.95 to -0.56 ns
     - -0.32 to -0.18 ns

The constraints are for clock slews of 30 to 110 ps and data slews of up to
60 ps at the slow corner and 34 ps at the fast one. A flop's clock-to-output
is about 0.27 ns at the slow corner and 0.12 ns at the fast one
(``sg13g2_sdfrbp_1``, ``Q`` at light load), so a launch at the register edge
reaches the SRAM long before its hold ends. To meet hold the SRAM clock must
arrive early by at least 1.07 + 0.05 - 0.27 = 0.85 ns at the slow corner and
0.43 + 0.05 - 0.12 = 0.36 ns at the fast one, so the planned 1 ns and 0.45 ns
cover the nominal hold with 0.1 to 0.15 ns to spare. The early clock also
buys about 1 ns on the 6.6 ns read path. With only 0.5 ns the SRAM inputs
would be left with -0.2 to -0.45 ns of hold slack once derates are counted.

What hold remains after derates is repaired with delay cells in the
channels, with both corners loaded, within a budget of 500 cells. About 300
SRAM inputs are live (two 9-bit addresses, six enables and 14 count bits a
bank, with the upper data bits constant), so the budget allows more than one
cell a pin. A ``sg13g2_dlygate4sd3_1`` adds 0.54 to 1.0 ns at the slow corner
and 0.24 to 0.45 ns at the fast one, which the 5 ns of setup margin easily
absorbs.

The stacks are the sinks farthest from the pin, 1.7 to 2.2 mm of wire away,
so the SRAM branch is taken off near the root and the register tree is built
about 1 ns longer than it. The registers on port paths are balanced within
sign-off's port skew, and no SRAM is on a port path. ``reg_clk`` has a small
tree of two or three levels of its own in the south-west corner, beside its
pin.

Test
----

The block has full scan in eight chains. Chains 0 to 6 hold the ``clk``
flops, balanced by length (about 600 flops each by the area estimate).
Chain 7 holds the ``reg_clk`` flops, so no chain crosses a clock and no
lockup latch is needed. Shift runs at 25 MHz in the ``shift`` mode.

Flops are swapped to ``sg13g2_sdfrbp_1`` after the floorplan and stitched by
location after global placement. No chain ends on the first stage of a
synchronizer, so that stage never drives the long net to a ``scan_out`` pin,
which would slow its settling. Clock gates are
instances of ``dhc_clock_gate`` around ``sg13g2_slgcp_1``, with the test
enable on ``scan_en``, so every gated clock runs during shift. They gate the
result-buffer rows, the shadow and active copies, the pass's buffers, the
configuration registers and the pipeline stages that a stall holds.

While ``test_mode`` is 1 the reset synchronizers pass the raw pins, so shift
never pulses a reset. The SRAMs leave scan shift with arbitrary contents, and
the scanned-in state of the register interface may look like a request.
Leaving test mode therefore needs both resets, asserted together, with
``rst_n`` released no earlier than ``reg_rst_n``. The core reset then starts
the SRAM clear.

Speed grade 150 MHz
-------------------

The chip's faster bin runs the hub's pixel clock at 150 MHz. Its channel,
the level ``seamark_dhc_150``, is a new layout of the third revision's
function: the third revision's RTL (the base with ``FLOOR0`` to ``FLOOR3``
and the clamp), the second stepping's pins (``dfr_*`` at the east end of
the south edge in reversed bit order, every other pin as in the base) and
its 4.2 ns budgets on the four wide buses, in the base's die of 2,581.44 x
1,443.96 um, which the chip keeps for the channel. ``clk`` runs at 6.667 ns
at the slow corner with 5% derates, 0.25 ns of setup and 0.05 ns of hold
uncertainty, and hold is also met at the fast corner. The register port
(``reg_clk`` at 40 MHz, 11 ns budgets), scan shift at 25 MHz, full scan and
clock gating, Metal1 to Metal5 for signals, the grid on Metal5 and
TopMetal1 and the 3% static drop per rail are as before. Throughput (at
least 3,500 pixels per 1,000 cycles), defect latency (at most 5 cycles) and
the threshold pass (at most 1,500 cycles) are counted in cycles and do not
change with the clock. Utilization is measured by the floorplan check and
reported; it is not held to 53%, since the die does not change.

The grade is built from synthesis at 6.667 ns, not from an earlier
database: the base's stages with the settings of ``grade150/config.mk``,
its constraints in ``grade150/`` (``func.sdc``, ``shift.sdc`` and
``common.sdc``: clk at 6.667 ns, the crossings and the reset pins bounded
at 6.4 ns, the second stepping's budgets), under ``build/g150/``.

Budgets by path class
~~~~~~~~~~~~~~~~~~~~~

The budgets below come from the third revision's routed database at
120 MHz, read against its own constraints and against the grade's, with the
layout and clock tree unchanged (run record "Speed grade 150 MHz: path
classes of the 120 MHz layout", commit de394f9). A slack at 6.667 ns is
what that layout would give at the grade's period; the plan says what
closes each class and whether it needs an RTL change or a layout change.
All figures are at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - class
     - 120 MHz layout at 8.333 ns
     - same layout at 6.667 ns
     - budget at 6.667 ns and the change that meets it
   * - SRAM read into each bank's capture register
     - +1.526
     - -0.140
     - The access is 6.56 ns at the slow corner, 6.89 ns with the late
       derate, and 6.91 ns at the worst pin's slew and load in the routed
       report. With the capture flop's setup (0.32 ns) and the uncertainty,
       the flop's clock must arrive at least 0.82 ns after the SRAM's, plus
       the wire from ``A_DOUT``, as the timer sees the two clocks: the
       SRAM's late by 5% and the flop's early by 5%, which takes about
       0.18 ns off the nominal lead. The 120 MHz tree's mean lead of
       0.99 ns left 0.68 ns at the worst flop. Layout change: the SRAM
       branch leads the registers' mean arrival by 1.5 ns at the slow
       corner, so that the smallest local lead stays above 1.0 ns.
   * - SRAM inputs, setup
     - +2.163
     - +0.497
     - The SRAMs capture 1.5 ns before the registers launch: 6.667 - 1.5 -
       0.25 = 4.92 ns, plus the negative setup of the address and data
       pins (0.56 to 0.95 ns), less the enables' setup (up to 0.97 ns).
       The worst pin is ``B_DIN``, behind the forward mux, the 14-bit
       increment with saturation and the write mux: 26 gates when
       synthesized for 8.333 ns, which the larger lead would take to about
       0. Layout change: synthesis at 6.667 ns and the bank logic in its
       channel; no RTL change.
   * - SRAM inputs, hold
     - +0.160 (fast)
     - +0.160 (fast)
     - The larger lead widens hold at the SRAM pins: at the slow corner
       1.5 + 0.27 (flop clock-to-output) - 1.07 (largest data hold) - 0.05
       = 0.65 ns; at the fast corner, where the same branch leads by about
       0.65 ns, 0.65 + 0.12 - 0.43 - 0.05 = 0.29 ns, against 0.02 ns with
       the 120 MHz tree's fast lead of 0.38 ns. With the 5% derates the
       leads shrink to about 1.32 and 0.57 ns, which leaves about 0.46 and
       0.20 ns. Hold of the read path is the fast access (2.35 ns) less the
       fast lead and the flop's hold, over 1.5 ns. Layout: hold repair at
       both corners as before, with a margin of 0.1 ns; the path classes
       give hold at both corners.
   * - increment-and-forward loop
     - +2.127
     - +0.461
     - Bank register to bank register in one cycle, 6.667 - 0.25 - 0.33
       (setup) = 6.09 ns with the skew. Layout change: synthesis at
       6.667 ns; no RTL change.
   * - one-cycle stall back to ``pix_ready``
     - +2.911
     - +1.245
     - ``pix_ready`` comes from a flop: 6.667 - 4.2 - 0.25 = 2.22 ns for
       the clock skew, the flop and the wire to the pin. The stall that
       sets the flop is register to register. No change.
   * - table lookup to four lanes
     - +3.462
     - +1.796
     - Table row to the classifier's lookup registers through the 64:1
       mux, one cycle. No change.
   * - register read mux
     - +0.964
     - -0.636
     - ``hold_addr`` (``reg_clk``) to ``read_data`` (``clk``) is a
       crossing, bounded at 6.4 ns on the data path alone, less the
       flop's setup (0.42 ns): 5.98 ns. In the 120 MHz layout the mux's
       last gates are the third revision's patch cells, placed by the ECO
       beside the ``FLOOR`` registers with weak drivers on long wires.
       Layout change: the new layout places and sizes the whole mux at
       once; no RTL change.
   * - reset release
     - +2.810
     - +1.144
     - Recovery from the synchronizers' second stages to every flop and
       clock gate in one ``clk`` period. The assertion is asynchronous:
       the pins are bounded at 6.4 ns by the constraints, which times the
       reset tree from the pin in scan shift, where ``test_mode`` passes
       the raw pins. No change.
   * - wide-bus ports
     - +0.839
     - -0.827
     - 6.667 - 4.2 - 0.25 = 2.22 ns inside the block. The budget counts
       from the registers' mean clock arrival, about 2.5 ns at the slow
       corner with the SRAM lead built into the register tree, and the
       port's reference gets no reconvergence credit. So the 5% derates
       on launch and capture and the skew take about 0.4 ns, and the
       setup 0.33 ns, which leaves about 1.5 ns from pin to flop and from
       flop to pin. The worst are the handshake inputs that enter logic:
       ``pix_valid`` into the 12-bit beat count, whose carry chain the
       8.333 ns synthesis put behind the accept, and the same structure
       behind ``dfr_valid`` at the east end. ``dfr_ready`` depends on both
       ``dfr_valid`` at the east end and ``def_ready`` 880 um west of it,
       through the FIFO's credit. Layout change: synthesis at 6.667 ns,
       which puts the accept last, and a timing-driven placement, whose
       repair drives the long wire from the east end with repeaters. No
       RTL change; if the routed report calls for one, the credit can be
       returned from a registered pop with one more FIFO place. Hold on
       the ports (0 ns minimum delay) takes delay cells at the fast
       corner, which cost setup at the slow one.
   * - crossings under 6.4 ns
     - +0.964
     - -0.636
     - The register read above is the worst; the ``clk`` to ``reg_clk``
       paths keep over 5 ns. The bound leaves out clock latency, and the
       two domains' registers can lie 0.36 ns apart, so 6.4 ns is no
       longer safely under one 6.667 ns period. It is safe because the
       held data is first used two ``clk`` edges after the request's first
       synchronizer stage samples it (``access`` is the synchronized
       request without the acknowledge), about 13.3 ns, and the
       acknowledge side is the same on ``reg_clk``. The synchronizers'
       settling time falls with the period, from about 7.4 to about
       5.7 ns a stage; the kit gives no resolution time constant for its
       flops, so the mean time between failures is not derived.

So no class needs an RTL change: each is met by the clock tree's lead,
synthesis at the grade's period or placement. If a routed report calls for
one, it goes into a patch of the grade's own over the third revision's
sources, with its reason here. Scan shift at 25 MHz has 40 ns a cycle; the
flow repairs hold with the functional constraints, in which the chains'
``SCD`` pins are timed too, and sign-off times the ``shift`` mode. The
static drop grows with the power, about 1.25 times the third revision's
28.9 mW, so about 2.4 mV (0.2%) against the limit of 36 mV (3% of 1.2 V);
the block is designed for half of it, 18 mV. Placed timing at the slow
corner, after the clock tree with scan, clock gates, derates and
uncertainty, must be within about 5% of the period (0.33 ns) before routing
starts.

The SRAM's minimum cycle time is not given: its datasheet says only that
it has a one-cycle access, and its Liberty views hold a minimum pulse width
of 0.4 ns. At 6.667 ns the period is just over the slow corner's 6.56 ns
access, and no run here can check the SRAM's own cycle.

Spares and the grade's first metal stepping
-------------------------------------------

The faster bin's masks come next, so the grade is laid out again with
spare cells in its base layers, and its first metal stepping,
``seamark_dhc_150_m1``, adds a read-only ``REVISION`` register from those
spares and metal alone until release 1.7; with the fixes of "Fixes in the
revisions that the chip takes" it is laid out anew. Both keep the grade's
clocks, modes, ports, pins, die and limits. The new layout also fixes the grade's thinnest interface
paths at their cause, with the grade's own RTL patch
(``grade150/rtl.patch``) over the third revision's sources.

Handshakes of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The hand-off's flat timing of release 1.2 (the router's extraction with the
slow corner's capacitance times 1.12) read +0.001 ns on ``dfr_valid`` into
``dfr_ready`` (run record "Hand-off views and their read-back"). The flop
of ``dfr_ready`` summed the accept at the port into its credit, and the
placer left it about 1,400 um from its pin, beside the table and the
defect FIFO whose pops it counted. The patch takes every port input of the three stream handshakes
out of deep logic:

* ``dfr_ready`` is computed from registers alone. ``in_flight`` counts the
  beats from the capture stage on, less the FIFO's pops one cycle late.
  The credit then keeps a place for the beat that the port may take in
  this cycle and one for the pop not yet counted, so ``dfr_ready`` rises
  while ``in_flight`` after this cycle plus ``dfr_ready`` is under 6, and
  the defect FIFO grows by one place to the head and five entries. At full
  rate with ``def_ready`` high, four beats are in flight (three stages and
  the head) and the credit reads 4 + 1 = 5, so ``dfr_ready`` stays high.
  With ``def_ready`` low, at most six beats are accepted and not popped,
  and all six fit.
* The returning tile's beat count follows the capture stage. The beat at
  the port is one further on while the capture stage holds a beat, which
  gives whether it is a tile's first or last beat. ``dfr_ready`` falls in
  front of a first beat whose thresholds are not yet in the shadow copy, as
  before, and also for one cycle after a tile's last beat was offered with
  ``dfr_ready`` high but not taken (``dfr_valid`` low), while the next
  tile's thresholds are not in the shadow copy, since the credit cannot
  tell whether the port took it. ``RET_TILES`` still counts a tile in the
  cycle after its last beat's acceptance, from the port.
* The defect FIFO forms its count and full flag for a free and for a held
  head and lets ``def_ready`` choose last; every push writes the entry at
  the write pointer, which is free while the FIFO is not full, and only a
  store moves the pointer; the head takes the store's oldest beat whenever
  the store holds one. Pointer values past the fifth entry read 0.
* The input stage's beat count follows the acceptance by a cycle, and its
  ready, tile gates and counts are formed for an accepted and an idle
  cycle, with ``pix_valid`` choosing last.

No stage is added: the defect latency stays 4 cycles, and throughput and
the threshold pass are unchanged (3,990 pixels per 1,000 cycles and
732 cycles in the locked bench, which passes unchanged). The patch is
checked by the locked bench with the third revision's patch, mutants and
coverage on the grade's RTL, and the paired proof of the final netlist.

Three settings of the grade's layout come with it, each for a seen cause.
The routed repair times the slow and fast corners on the extraction with
its capacitance times 1.12 and 0.88, as sign-off and the hand-off views
scale it, and runs while setup is under 0.10 ns, the margin that the flat
timing must keep. The two stacks' inner corners over the south band are
held to half density within 40 um, because a global route after repair
overflowed one gcell edge there (1,879 to 1,886 um by 353 to 360 um),
where the corridor along the stack's inner edge meets the band. The port
nets are fixed once the ports have their buffers, because a repair after
the clock tree once joined ``reg_rst_n``'s two synchronizer flops straight
to the pin, around its buffer, which sign-off's electrical check refuses.

Spare cells
~~~~~~~~~~~

A stepping of this block could need a register read entry or a decode, a
status bit, a gate in a control path or a buffer for a timing fix. Each
cluster holds one of each kind that such a change takes, 14 cells:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cells
     - for
   * - one ``sg13g2_sdfrbpq_1``
     - a status bit or a register bit, a scan flop with reset like every
       other flop
   * - two ``inv_1``, two ``nand2_1``, two ``nor2_1``
     - an address decode of either polarity, or an OR from a NOR2 and an
       inverter
   * - one ``a21oi_1``, one ``o21ai_1``
     - an and-or term in a control path
   * - one ``mux2_1``
     - a read entry into a mux or a select, or an OR with the cluster's
       high tie on one input
   * - one ``xor2_1``
     - a compare or parity bit
   * - one ``and2_1``, one ``or2_1``
     - a gate in an enable or an OR into read data
   * - one ``buf_4``
     - a buffer on a long wire
   * - four ``tielo``, one ``tiehi``
     - the low ties hold every input of the cluster, at most eight pins
       each (the library's fanout limit); the high tie is free for a
       change that needs a 1

Every spare input is tied low and every output is open. The gates and ties
are dont_touch; the flops are not, because the tree builder stops on a
dont_touch flop. A spare flop's clock, data, scan inputs and reset are all
low, so it is off the clock tree and the chains and holds 0. A change that
uses one joins it to the nearest clock leaf of its domain and to a chain,
listed as an exception. The tie nets are named ``spare_NN_low_K``, since a
Verilog net may not share a cell's name.

The clusters sit on a grid of 350 um over the logic outside the two SRAM
stacks and their channels, starting 175 um in from the core's corner, and
at the centroid of the register file's read data flops, of the
address hold flops, of the classifier's flops and of the table's flops, over
each wide bus on the south edge 30 um above its pins, and at each channel's
mouth 30 um into the core, where the banks' control meets the stacks. A
point within 80 um of one taken before it is dropped, grid points last,
which leaves 27 clusters (15 on the grid, 4 at the register file, the
classifier and the table, 4 over the buses and 4 at the channel mouths):
513 cells, of which 378 are gates and flops, 1.45%
and 1.07% of the 35,441 logic cells (``scripts/check_spares.py`` counts all
cells but SRAMs, spares and fill as logic). They are placed after the
timing-driven global placement and its repair and before detailed placement
and the clock tree, and take 6,026 um² (utilization 53.45% with them and
53.29% without, by the floorplan check). Each kind's farthest logic cell
lies 760 to 806 um from its nearest spare, always at the far end of a
channel, which holds no spares; the check's limit is 850 um. Outside the
stacks every logic cell lies within about 360 um of a spare of each kind.
The logic outside the stacks covers about 2.2 mm², where a 250 um grid
would put about 35 points and, with the dense spots, about 2.5% of the
logic cells into spares; 350 um keeps the total near the planned 1.5%.

REVISION
~~~~~~~~

``REVISION`` sits at 0xFF, which the map leaves reserved, and reads
0x0000_9601: stepping 1 in bits [7:0] and the grade, 150 MHz (0x96), in
bits [15:8]. Every earlier revision reads 0 there. The register lives on
the register interface's side: when a read's data is taken in, the port's
read data register ORs in the code while the held address is 0xFF. The core
still treats 0xFF as reserved, reads 0 there and acknowledges a write as
before. This keeps the change inside ``reg_clk``, beside the hold registers
and the port's read data flops, so no crossing path and no 6.667 ns path
changes, and the nets that it cuts (the core's read data into the port's
register, bits 0, 9, 10, 12 and 15) run on Metal1 to Metal3 in the grade.
The stepping's RTL patch is ``grade150/m1/rtl.patch`` and its bench patch
``grade150/m1/tb.patch`` (the ``revision`` run).

The stepping's ECO
~~~~~~~~~~~~~~~~~~

Until release 1.7 the stepping was a scripted stage on the grade's routed
database, which still runs at commit 797ce77. With the fixes of "Fixes in
the revisions that the chip takes" it is laid out anew, and the stage below
is no longer part of the build. The stage (``grade150/m1/``, ``make
m1_final`` at that commit) added, removed, moved or resized no cell:

1. ``connect.tcl`` finds free spares by query: a spare whose inputs all sit
   on its cluster's tie nets and whose output drives nothing. The decode of
   0xFF takes a NAND2 on each pair of address bits near the two hold flops,
   a NOR2 on each half and an AND2 between the hold flops and the port's
   read data flops. Each code bit takes the cheapest OR term near its read
   data flop: an OR2, a NOR2 and an inverter of one cluster, or a MUX2 with
   its cluster's high tie, the two-cell terms charged 40 um more than an
   OR2.
2. A net that only gains a pin (the eight address bits) keeps its wires and
   gets a tap from the new pin to its driver's output pin, which has room
   for a second via beside the old wire's. Every other net whose pins change
   (the cut read data nets and the ties that lose pins) loses its wires.
3. ``route.tcl``, in a scratch session from the DEF, turns every other
   routed net into a special net whose shapes are its wires, so the router
   sees them as fixed metal, and routes the changed nets and the taps on
   Metal1 to Metal3. ``splice.py`` takes their wiring into the stepping's
   DEF, with each tap added to its net's old wires.
4. The router's check runs on the spliced layout. A violation at a spare
   leaves that spare out of the next round (``avoid.py``), up to four
   rounds; a violation that no other spare can mend stops the stage.
5. ``finish.tcl`` checks placement, the grid, antennas and the cells
   against the grade, and writes the netlist and parasitics.

Masks from Via3 up (Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1) and
every base layer stay the grade's; Metal1, Via1, Metal2, Via2 and Metal3
change. Sign-off holds the rest with ``[frozen]`` against the grade's final
DEF (``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``outline``, and
``layers`` for the six masks).

Compact derivative
------------------

The chip's cost-reduced version carries both channels in a smaller die. Its
channel, the level ``seamark_dhc_compact``, is the speed grade's function
(the third revision's RTL with the grade's handshake patch) plus a
``REVISION`` register of its own, laid out anew from synthesis at 120 MHz.
It keeps the second stepping's pins and constraints (``eco/func.sdc`` and
``eco/shift.sdc``: ``clk`` at 8.333 ns, 4.2 ns on the wide buses, 11 ns on
the register port, crossings and reset pins bounded at 8.0 ns), every clock,
mode, uncertainty and derate, full scan and clock gating, Metal5 as the top
signal layer and the 3% drop. The die may be at most 2,980,000 um², a fifth
below the base's 3,727,496 um², at a width to height of 1.7 to 1.9, and the
channel may draw at most 29.0 mW on the sustained workload, where the third
revision draws 28.89 mW. The build is under ``build/compact/``, with the
settings of ``compact/config.mk`` over the grade's.

Die and core
~~~~~~~~~~~~

The height comes from the SRAM stacks. A stack is four SRAMs of 219.77 um,
two channels of 90.72 um (which hold each bank's control, its hold buffers
and, at the channel's mouth, the request registers) and the 11.34 um
back-to-back gap: 1,071.86 um. The SRAM's height is not a whole number of
rows, so with the top SRAM at the core's top each channel holds 23 full
rows, 21 inside the 4 um halos. Under the stacks the south band holds the
wide-bus port registers next to their pins, the input stage, the difference
unit and the outgoing stream over the input pins, the register interface
beside the west pins with the register file next to it, and the returning
bus's port registers under the east stack. The table (two copies of 1,024
flops and the four lanes' 64:1 muxes, about 0.14 mm²) and the classifier do
not fit under the east stack (685.49 x 194.44 um, 0.13 mm²), so they lie in
the center column's south-east, over the defect pins, and reach east to
the returning bus's registers. The width then follows from the aspect and
the area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - derivative
   * - core (sites x rows)
     - 5,336 x 376
     - 4,774 x 335
   * - core
     - 2,561.28 x 1,421.28 um
     - 2,291.52 x 1,266.30 um
   * - die
     - 2,581.44 x 1,443.96 um
     - 2,311.68 x 1,288.98 um
   * - die area, width to height
     - 3,727,496 um², 1.79
     - 2,979,709 um², 1.79
   * - south band under the stacks
     - 349.42 um
     - 194.44 um
   * - center column between the stacks' halos
     - 1,182.30 um
     - 912.54 um
   * - cells, from the routed design
     - about 0.74 mm² (grade)
     - about 0.74 mm²
   * - utilization, with spares and without
     - 53.45%, 53.29% (grade)
     - 67.10%, 66.90% (65.92%, 65.72% as placed)

The SRAMs take 1.205 mm² of the 2.902 mm² core, so the cells get 1.70 mm²
outside the macros at about 44% on average, against about 30% in the base.
Cells are not what limits: routing is. Every wire between the band and the
center column passes the stacks' inner corners, and every wire into a
channel passes its mouth, so the derivative was laid out at the largest die
that the limit allows, and the band's height was traded against the center
column's width in placement trials, judged at global route (run record
"Compact derivative: floorplan and routing trials"). A band of 228 um under
a center column of 858 um (aspect 1.70) cleared the west corner but
overflowed the east stack's lower channel mouth by 207 tracks; the 194 um
band under a 913 um column left one-track overflows at the west stack's
inner corner only, where the register file's wires turn north. Narrower
channels (83.16 um) spilled the bank logic out of them and overflowed more,
and so did holding the register file's configuration flops in a region
east of the corner.
No smaller die was tried, since the largest one is already at the routing
limit there.

Expected congestion, and what the layout does about it:

* The west stack's inner corner over the band, where the register file and
  its read mux send about 550 wires east along the band. Cells within
  80 um of each stack's inner corner are held to half density.
* The channel mouths along the stacks' inner edges, for the bank control
  and the votes. The channels stay at 90.72 um.
* The TopMetal1 straps' columns, whose via stacks leave few Metal2 to Metal5
  tracks. The straps keep the base's 100 um pitch at an offset that puts
  them 25 um either side of the west stack's inner edge and out of both
  stacks' vertical corridors (x 20.08 + 50k um from the die's west edge;
  the west stack's inner edge is at 695.57 um and its corridor at about 693
  to 708 um, the east stack's inner edge at 1,615.68 um and its corridor at
  about 1,595 to 1,612 um).

Routing keeps the base's layer capacities (Metal2 0.65, Metal3 0.5 and the
upper layers 0.15 held back for detailed routing). Global routing of every
trial at this die left one to four gcell edges one or two tracks over that
derated capacity at a stack's inner corner, with free tracks on every edge,
and detailed routing closed them with no violation, so the derivative lets
up to four such edges through to detailed routing (``ROUTE_OVERFLOW_LIMIT``)
without spreading the cells around them, which in one build turned two such
edges into five; every other revision lets none through.

Budgets by path class
~~~~~~~~~~~~~~~~~~~~~

At 8.333 ns the classes get the base's budgets, with the second stepping's
4.2 ns on the wide buses. The reference is the third revision's routed
database at the same constraints (the left column of the grade's table);
the derivative's wires are shorter, since the die is smaller, and its cells
are denser.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - class
     - third revision
     - budget at 8.333 ns
   * - SRAM read into each bank's capture register
     - +1.526
     - 8.333 - 0.25 - 6.91 (the access with the late derate and the pin's
       load) - 0.32 (setup) plus the SRAM branch's lead of about 1.0 ns at
       the slow corner, less about 0.18 ns of derates on the lead: about
       +1.5 ns
   * - SRAM inputs, setup and hold
     - +2.163, +0.160 (fast)
     - the SRAMs capture about 1 ns early: 8.333 - 1.0 - 0.25 = 7.08 ns plus
       their negative setup; hold takes the lead less the flops'
       clock-to-output, repaired in the channels at both corners
   * - increment-and-forward loop
     - +2.127
     - 8.333 - 0.25 - 0.33 = 7.75 ns bank register to bank register
   * - one-cycle stall back to ``pix_ready``
     - +2.911
     - ``pix_ready`` from a flop: 8.333 - 4.2 - 0.25 = 3.88 ns for the
       skew, the flop and the wire to the pin
   * - table lookup to four lanes
     - +3.462
     - one cycle through the 64:1 mux
   * - register read mux (crossing)
     - +0.964
     - ``hold_addr`` to ``read_data`` bounded at 8.0 ns on the data path,
       less the flop's setup; the mux's inputs lie around the center
       column, its outputs in the south-west corner
   * - reset release
     - +2.810
     - one ``clk`` period from the synchronizers to every flop and gate
   * - wide-bus ports
     - +0.839
     - 3.88 ns inside the block from the registers' mean clock arrival;
       every wide-bus bit is registered next to its pin, ``dfr_ready`` from
       the grade's registered credit
   * - register port
     - over 5 ns
     - 25 - 11 - 0.25 = 13.75 ns

Placed timing at the slow corner after the clock tree must be within about
5% of the period (0.42 ns) before routing. The hand-off's flat timing, with
the scaled slow parasitics, must leave +0.10 ns or more on every path, so
the routed repair runs, as in the grade, with the slow corner's capacitance
scaled by 1.12 and the fast corner's by 0.88, and keeps going while setup is
under 0.10 ns.

Power, clock tree and grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit of 29.0 mW leaves 0.11 mW (0.4%) over the third revision's
28.89 mW (clock 6.59 mW, SRAMs 8.25 mW), which was synthesized at the same
8.333 ns, so nothing is saved on repair cells. The grade's patch adds about
40 flops to the handshakes (a 32-bit FIFO place and the credit), about
0.035 mW of clock power at the third revision's 0.88 uW a clock pin, and
the spares add about 500 cells that never switch (leakage only). What can
pay for that is the smaller die, whose wires, the clock tree's among them,
are shorter. Sign-off's power check reads the figure on the routed design
with the workload's activity; if it is over 29.0 mW, the breakdown says
where (clock, sequential, combinational, SRAM, leakage), and the fix goes
into the clock tree's wires, the repair buffers or the wire loads. The tree
is the base's: fanout 8 at the leaves, skew bounded at 0.15 ns, and the
SRAMs' branch about 1.0 ns ahead of the registers at the slow corner (about
0.4 ns at the fast corner).

The grid is the base's: Metal1 rails fed by TopMetal1 straps of 6 um at a
100 um pitch, four cut columns in each via stack, and Metal5 over the SRAMs
only. The chip's TopMetal2 straps feed the TopMetal1 straps at four rows,
y = 180, 540, 900 and 1,260 um, at every strap (the sources of
``signoff/seamark_dhc_compact.toml``). With the base's 0.54 to 1.18 mV at
similar power, the drop should stay near 1 mV, far under 3% of 1.2 V.

Spares
~~~~~~

The grade's clusters (14 cells: a scan flop, twelve gates and a BUF_4,
with four low ties and a free high tie) sit on a grid of 310 um, the grade's 350 um scaled by the
die's width (2,311.68 over 2,581.44 um), with the grade's dense points at
the register file, the classifier and the table, over the wide buses and
at the channel mouths, and none in the SRAM channels. That gives 26
clusters, 494 cells (364 gates and flops, 130 ties), 1.37% of the 35,939
logic cells as routed; the spare check reports each kind's reach, held to
850 um as in the grade, since the channels' far ends lie about 800 um from
the mouths (765 to 810 um, by kind).

REVISION
~~~~~~~~

``REVISION`` at 0xFF reads 0x0001_7800: metal stepping 0 in bits [7:0],
the clock grade 120 MHz (0x78) in bits [15:8] and die 1, the compact die,
in bits [23:16]. Every other revision reads 0 there, but the grade's first
metal stepping, which reads 0x0000_9601, so the code tells the derivative
from all of them. It is built as in the stepping, from the register
interface's read data register, but in RTL (``compact/rtl.patch``) and
synthesized with the rest. The bench patch ``compact/tb.patch`` adds the
``revision`` run with the derivative's code; it fails on the grade's RTL
(REVISION reads 0) and on the stepping's (0x0000_9601).

Derivative with 512x16 memories
-------------------------------

A histogram count is 14 bits wide and saturates at 16,383, so a 512x32 bank
leaves 18 bits of every word unused. The chip's next cost-reduced version
puts its banks in the kit's two-port 512x16 SRAM
(``RM_IHPSG13_2P_512x16_c2_bm_bist``), which holds a count with two bits to
spare. Its channel, the level ``seamark_dhc_x16``, is the compact
derivative's function with the eight banks behind a wrapper of that size
(``dhc_sram_512x16``) and a ``REVISION`` code of its own, laid out anew from
synthesis at 120 MHz. Banks, scheduler, transport, pass, table and
classifier are unchanged, so throughput, latency and pass length are the
compact derivative's (3,990 pixels per 1,000 cycles, 4 cycles, 732 cycles).
It keeps the second stepping's pins and constraints (``eco/func.sdc`` and
``eco/shift.sdc``), every clock, mode, uncertainty and derate, full scan,
clock gating, spares, Metal5 as the top signal layer and the 3% drop. The
die may be at most 2,450,000 um² at a width to height of 1.7 to 1.9, and
the channel may draw at most 25.0 mW on the sustained workload. The build is
under ``build/x16/``, with the settings of ``x16/config.mk`` over the
compact derivative's.

The 512x16 SRAM
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (Liberty views and LEF)
     - 512x32
     - 512x16
   * - outline
     - 685.49 x 219.77 um
     - 402.61 x 219.77 um
   * - eight macros
     - 1,205,201 um²
     - 707,853 um²
   * - read access, slow corner, from ``A_CLK``
     - 6.56 to 6.70 ns
     - 6.36 to 6.50 ns
   * - address setup and hold, slow corner
     - -0.74 to -0.20 ns, +0.31 to +0.85 ns
     - the same (the data and bit-mask pins' differ)
   * - energy per clock edge, typical corner
     - about 45 pJ
     - about 24 pJ

The pins lie on one long edge on Metal2, as in the 512x32, and the supply
pins run upright on Metal4, so the stacks, channels and the Metal5 grid over
the macros carry over. The wrapper ties the pins that the design does not
use:

* The top two bits of every word are spare. Port B writes them as 0 with
  every count (``{2'b00, count}``) and port A writes 0 in the clear, so a
  word never holds an unknown value, and the bank takes only bits [13:0] of
  the read data. Nothing else in the channel needs per-word storage.
* Both bit masks are tied high, since every write carries a whole word.
* The BIST ports are tied inactive, with ``A_BIST_EN`` and ``B_BIST_EN`` at
  0 selecting the functional ports, as in every revision. The block has no
  memory test controller and no register reads a bank word, so the arrays
  have no manufacturing test of their own here; scan covers the logic
  around them, with the SRAMs as black boxes (design review, XR-7). The
  derivative's second base-layer revision adds one (section "Memory test
  in the 512x16 derivative").
* ``A_DLY`` and ``B_DLY`` are tied high, as the macro's datasheet asks.

Arrangement of the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs take 0.708 mm² and the cells about 0.77 mm² as routed, so a core
of about 2,080 x 1,145 um (the largest die at 1.8:1) would be 61% full.
Two arrangements were built through global routing at that die, from the
same netlist, and judged by the congestion report, the placed picture and
the path classes (run record "Derivative with 512x16 memories: floorplan
trials"):

* Rows. Two rows of four along the north edge, the north row pins down and
  the south row pins up, so that all eight pin edges face one channel of
  90.72 um, with 40 um corridors between the south row's SRAMs down to the
  logic. Every vote, pass read and control wire of a bank then passes a
  corridor, and global routing overflowed 549 gcell edges, all in and at
  the south mouths of the corridors, and 481 with the straps moved out of
  them as far as their pitch allows. Corridors of 100 um left one to four
  edges after spreading, and the south row turned pins down (its banks'
  logic under it, the north row's in the channel) 98.
* Stacks. Two stacks of four at the west and east edges, as in the compact
  derivative, each a pair of stacks of two with its own channel mouths
  facing the logic. Their 1,071.86 um leave a band of only 55 to 70 um
  under them, but the narrower macros leave a center column of 1,120 to
  1,270 um between the stacks, wider than the compact derivative's 913 um,
  and the wide-bus logic fits in it over the south pins. Global routing was
  clean at the largest die, with 4,207 tracks over on the first routes
  against 11,086 for rows, and detailed routing closed with no violation.

Timing limited neither: every trial had +0.9 ns or more of setup after the
clock tree. The stacks were kept, since every bank's control then sits at a
channel mouth next to the logic it talks to, the bus logic lies over the
south pins between the stacks, and the register file sits in the south-west
corner by the west pins.

Die and core
~~~~~~~~~~~~

With stacks the die was then made as small as the arrangement allows with
room at the west pins. The height is set by the stacks (1,071.86 um with
the top SRAM at the core's top) and by the 95 register and test pins under
the west stack, which at the least pitch of 0.42 um on Metal3 take 40 um.
At 298 rows (54.58 um under the stacks) every build of the least width
routed clean, but one of the same height and 1.78:1 overflowed three edges
at the die's west edge just above the pins, where no cell can be spread
away (design review, XR-4). 302 rows leave 69.70 um under the stacks and
the pins 23 um of escape under the west stack's corner. The width is then
the least that the aspect allows, 1.70, and the die is 5.9% under the
limit. Rows from 299 to 301 were not tried.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - compact derivative
     - 512x16 derivative
   * - core (sites x rows)
     - 4,774 x 335
     - 4,082 x 302
   * - core
     - 2,291.52 x 1,266.30 um
     - 1,959.36 x 1,141.56 um
   * - die
     - 2,311.68 x 1,288.98 um
     - 1,979.52 x 1,164.24 um
   * - die area, width to height
     - 2,979,709 um², 1.79
     - 2,304,636 um², 1.70
   * - band under the stacks
     - 194.44 um
     - 69.70 um
   * - center column between the stacks' halos
     - 912.54 um
     - 1,146.03 um
   * - channels
     - 90.72 um, 23 rows (21 inside the halos)
     - 90.72 um, 23 rows (21 inside the halos)
   * - utilization, with spares and without
     - 67.10%, 66.90%
     - 65.92%, 65.61%

The channels keep the compact derivative's 90.72 um. Each holds a pair of
banks' control and capture registers and the tie cells of the SRAMs'
unused pins; the routed repair put no hold buffer on the SRAM inputs.
Channels of 75.6 um (294 rows, 2,186,533 um²) and 68.04 um (290 rows,
2,128,381 um²) were built too: the first overflowed one edge at the east
stack's lower channel mouth after spreading, and the second routed clean
but overflowed four edges at the same channel when only the scan chains'
bands changed, so neither has margin and
the channels stay at 90.72 um (run record "Derivative with 512x16
memories: floorplan trials"). The west stack's
band holds the register interface and its pins, the south pins run between
the stacks, and the returning bus's pins lie in the east quarter as the
second stepping has them, under the middle and east of the east stack.

Expected congestion, and where it was found:

* The west pins' band, 95 pins at 0.42 um in 40 um, where the register
  interface and the test pins turn east, and the die's edge above them.
* The center column's east, at the threshold table, where the densest
  gcells of global routing lay in the builds at this die.
* The stacks' inner corners over the band, held to half density over 40 um
  as in the grade.
* The channel mouths along the stacks' inner edges. The TopMetal1 straps
  keep the base's 100 um pitch at an offset that puts them at
  x = 36.08 + 50k um, clear of the vertical corridors along the inner
  edges (x of about 410 to 425 and 1,552 to 1,569 um).

Routing keeps the base's layer capacities, and detailed routing starts only
from a global route with no overflow (``ROUTE_OVERFLOW_LIMIT`` 0).

Constant inputs get a tie cell each, 5 um from the input, before placement
(``TIE_SEPARATION``). The library's only flip-flops have a reset pin, so
the 6,203 flops without a reset hold it high; with the synthesized ties
shared, placement and repair hung those pins on one tie through a tree of
about 1,100 buffers and inverters, in which one upset cell would reset
many flops at once (design review, XR-2). The floorplan check holds every
constant input outside the spare clusters on a tie of its own with no
buffer between.

Budgets by path class
~~~~~~~~~~~~~~~~~~~~~

The classes get the compact derivative's budgets at 8.333 ns. The 512x16's
read is 0.2 ns faster and its inputs' setup and hold are the 512x32's, so
the SRAM branch keeps its lead of about 1.0 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - class
     - compact, final
     - budget at 8.333 ns
   * - SRAM read into each bank's capture register
     - +1.190
     - 8.333 - 0.25 - 6.7 (the access with the late derate and the pin's
       load) - 0.32 (setup) plus the lead of about 1.0 ns, less the
       derates on the lead and the wire to the capture register: about
       0.2 ns more than the compact derivative's
   * - SRAM inputs, setup and hold
     - +1.349, +0.219
     - 8.333 - 1.0 - 0.25 = 7.08 ns plus the negative setup; hold takes the
       lead less the flops' clock-to-output against up to 0.85 ns at the
       slow corner (address), repaired in the channels where it falls
       short
   * - increment-and-forward loop
     - +1.995
     - 7.75 ns bank register to bank register
   * - vote transport and pass read
     - in ``all``
     - one cycle each; the channel mouths are at most about 1,150 um from
       the scheduler and the pass buffer in the center column
   * - wide-bus ports
     - +1.840
     - 3.88 ns inside the block from the registers' mean clock arrival
   * - register read (crossing) and register port
     - +1.803
     - 8.0 ns on the bounded crossing, 13.75 ns on the register port

Placed timing after the clock tree must be within 0.42 ns of the period,
and the hand-off's flat timing with the scaled slow parasitics must leave
+0.10 ns on every path; the routed repair scales the slow corner's
capacitance by 1.12 and the fast corner's by 0.88, as in the grade.

Power and grid
~~~~~~~~~~~~~~

The compact derivative drew 28.22 mW: clock 5.59, sequential 11.40,
combinational 2.98, SRAMs 8.25 and leakage 0.012 mW. The 512x16 takes about
half the energy per access, so the SRAMs should draw about 4.4 mW, and the
smaller die shortens the clock tree's wires, which gives about 24 mW
against the limit of 25.0 mW. The register trees keep the compact
derivative's slew aim of 0.2 ns. The grid is the base's (TopMetal1 straps
of 6 um at 100 um, Metal5 over the SRAMs only); the chip's TopMetal2 straps
feed it at three rows, y = 180, 540 and 900 um, at every strap. Sign-off's
figures are in the run record "Derivative with 512x16 memories: closure by
path class and power".

Scan
~~~~

Each chain starts and ends near its own pins. The clk flops are shared out
in seven sectors about the centre of the test pins, and each chain runs out
from its scan input in bands of 40 um and back to its scan output. Since the
timing-driven placement moves the flops again, each chain's first and last
flop then trade places in the chains with the free flop nearest the pin.
The band under the west stack holds the register interface on ``reg_clk``,
so the nearest clk flops (the register file's read data and the input
stage's skid registers) lie 150 to 300 um from the pins. A flop in a
channel counts at its distance through the channel's mouth, so no chain
ends deep in a stack, and a chain never ends on a synchronizer's first
stage, traced through buffers, inverters and delay cells. The floorplan
check holds every chain end within 350 um of its pin, and ``make
scan_ports`` reports the routed length from each scan pin to its chain's
end. The compact derivative's ``scan_in[6]`` reached its first flop
1,200 um away.

Spares
~~~~~~

The grade's clusters sit on a grid of 250 um, which gives about 1.5% of the
logic cells now that every constant input has its own tie (the grade's
350 um scaled by the die's width would be 265 um), with the dense points,
one over each wide bus and one at each channel mouth. A point that falls on
a stack moves to the stack's inner side, and clusters keep 30 um from the
stacks, so none lies in a channel; the spare check fails on a spare inside
a stack's box. That gives 31 clusters and 589 cells, 1.49% of the logic
cells as routed, and the spare check holds each kind's reach to the
grade's 850 um.

REVISION
~~~~~~~~

``REVISION`` reads 0x0002_7800: stepping 0, 120 MHz and die 2, the die with
512x16 memories (interface, "Register map"). ``x16/tb.patch`` makes the
bench expect it; the bench then fails on the compact derivative's RTL and
on the stepping's.

Memory test in the 512x16 derivative
------------------------------------

No earlier revision can test its SRAM arrays: the BIST ports are tied off
and no register reads a bank word (design review, XR-7), so a channel with
a bad bit cell leaves the tester as a good part and miscounts in the field.
The 512x16 derivative has not gone to masks, so its second base-layer
revision, level ``seamark_dhc_x16_mbist``, adds a memory built-in self-test
(MBIST) of the eight arrays. It is the 512x16 derivative's function with
the test added, laid out anew from synthesis in the derivative's die with
its pins, pin order, outline and SRAM places unchanged, so that the chip
takes it without a change at the channel's boundary. Every clock, mode,
port, budget, uncertainty and derate, full scan, clock gating, spares, the
3% drop, Metal5 as the top signal layer and the derivative's locked limits
stay. The build is under ``build/x16m/``, with the settings of
``x16/mbist/config.mk`` over the derivative's; the new units are
``rtl/mbist/``, and ``x16/mbist/rtl.patch`` connects them.

With the test idle the revision behaves exactly as the 512x16 derivative,
apart from ``REVISION`` and the five test registers at 0x30 to 0x34
(interface, "Memory test").

Test algorithm
~~~~~~~~~~~~~~

The test is March C- over every word and bit of each tested bank, followed
by a second data background, at the functional clock (8.333 ns). Each
element visits all 512 words in ascending (up) or descending (down) address
order and performs its operations on one word before it moves to the next.
A read compares all 16 bits with the expected word. The bit masks stay all
ones, as in the function.

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 18 12

   * - element
     - order
     - operations on word ``i``
     - write port
     - cycles
   * - 0
     - up
     - write 0x0000
     - A
     - 512
   * - 1
     - up
     - read 0x0000, write 0xFFFF
     - B
     - 1,024
   * - 2
     - up
     - read 0xFFFF, write 0x0000
     - B
     - 1,024
   * - 3
     - down
     - read 0x0000, write 0xFFFF
     - A
     - 1,024
   * - 4
     - down
     - read 0xFFFF, write 0x0000
     - A
     - 1,024
   * - 5
     - up
     - read 0x0000
     - 
     - 512
   * - 6
     - up
     - write 0x5555
     - A
     - 512
   * - 7
     - up
     - in one cycle, write 0xAAAA to word ``i`` on port B and read word
       ``i+1`` on port A (0x5555; word 0 with 0xAAAA for ``i`` = 511)
     - B
     - 512
   * - 8
     - down
     - read 0xAAAA; then write 0x0000 on port B while port A reads the
       same word (that read is not compared)
     - B
     - 1,024
   * - 9
     - up
     - read 0x0000
     - 
     - 512

Elements 0 to 5 are March C- with a solid background, 10 operations a
word. Every compared read is on port A. Port B writes the ones of element
1 and the zeros of element 2, and port A the ones of element 3 and the
zeros of element 4, so each port writes both values into every bit and
takes every cell through both transitions. Each port path that the
function uses carries the test: port A reads (votes and the pass), port A
writes (the clear) and port B writes (counts and the pass's zeros).

Element 7 runs both ports in the same cycle on different words, as the
function does every cycle. Element 8 writes a word on port B while port A
reads that same word, as the bank does when two votes to one word come two
cycles apart. The bank then takes the count from its forwarding path, and
the test leaves that read uncompared too. The second background, 0x5555
and its complement, gives each bit the opposite value of the bits beside
it in the same word. The last two elements leave every tested word at
zero and read it back.

A bank takes 7,680 cycles of operations. Each element starts after one
idle cycle, and the test waits for its last compare before it ends, so
from the start's acknowledgement to the fall of ``MBIST_STATUS.busy`` the
test takes at most 7,720 cycles for each group of banks that it tests, and
at most 16 cycles when no bank is selected.

Neighbours and fault classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's datasheet places each data bit in its own group of columns with
a column multiplexer of two, so the cells next to a cell hold the same bit
of other words, and a solid background already writes opposite values
into them during a March element. The datasheet's row and column address
bits do not agree with its stated size (seven row bits taken from
``ADDR[9:2]`` of a 9-bit address), so this specification defines the
neighbours of bit ``d`` of word ``a`` as bit ``d`` of word ``a XOR 1``
(the other column of the multiplexer, same row) and bit ``d`` of words
``a - 2`` and ``a + 2`` (the same column in the rows either side).
March C- detects every unlinked coupling fault between two cells of
different words wherever they lie, so the definition only fixes where the
testbench plants its coupling faults. Within one word the four data words
of the test (0x0000, 0xFFFF, 0x5555, 0xAAAA) give adjacent bits opposite
values, but bits two apart always hold the same value.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault class
     - detected by
   * - stuck-at 0 and stuck-at 1
     - elements 1 to 5 (every cell is read at 0 and at 1)
   * - transition up and transition down
     - elements 1 to 4 (each cell is taken through both transitions by
       each port and read after each)
   * - address decoder: two addresses on one word, an address on no word
       or on two words
     - March C-'s up and down orders
   * - inversion, idempotent and state coupling between two cells of
       different words (unlinked), neighbours included
     - March C-
   * - shorts and coupling between adjacent bits of one word
     - elements 6 to 8 (0x5555 and 0xAAAA)
   * - a port A read disturbed by a port B write to the next word in the
       same cycle, or the reverse
     - element 7
   * - a port B write disturbed by a port A read of the same word in the
       same cycle
     - element 8, read back by element 9
   * - a fault on the port A read path, port A write path or port B write
       path, from the wrapper's multiplexers into the array
     - elements 1 to 9

Not detected, and not claimed:

* data retention faults, since no element pauses;
* linked coupling faults that mask each other, and neighbourhood
  pattern-sensitive faults;
* read-disturb faults that only a second read of the same word shows;
* state coupling between two bits of one word that are not adjacent (bits
  ``d`` and ``d+2`` always hold the same value in the test's words);
* a port A read disturbed by a port B write of a word other than the next
  one, since element 7 pairs only word ``i`` with word ``i+1``;
* faults on port B's read path (``B_DOUT``), which the function never uses
  and the test never reads;
* faults in the macros' BIST inputs, which stay tied inactive;
* faults that appear only at another clock rate or supply.

Path into the macros
~~~~~~~~~~~~~~~~~~~~

The test drives the functional pins through a 2:1 multiplexer in each
wrapper, not the macros' BIST ports. The SRAM input class has the most
setup slack of the paths into the SRAMs (+1.784 ns at the slow corner in
the 512x16 derivative's release build, run record "Derivative with 512x16
memories: closure by path class and power"), so a multiplexer of about
0.2 ns fits in the cycle, and the SRAM read into the bank's capture
register keeps no added logic. With the BIST ports, up to 92 tied pins
a macro would become 736 driven nets along the 90.72 um channels, where
the rows arrangement already overflowed, and ``*_BIST_EN`` would need an
exception of its own, since the Liberty gives it no timing check. The
multiplexers test the functional pins and the wrapper's own paths as well
as the arrays.

The choice leaves two things to neither the memory test nor scan. The
multiplexers' functional inputs are seen only through the macros' pins,
which scan treats as black boxes, and the test drives the other input. The
multiplexers' test inputs are not reached by scan, because ``test_mode``
holds the select at function. The logic ahead of the multiplexers is
scanned up to their inputs. ``*_BIST_EN``, ``*_BIST_CLK`` and the other BIST pins stay tied
low and ``*_DLY`` high, as in the 512x16 derivative.

The select changes only with both ports of the bank idle in the cycle
before and the cycle after the change, the rule that the kit's datasheet
gives for ``*_BIST_EN``, so that no access starts while the address or
enables switch sources. The functional side is already idle when a test
starts (see "Control") and the controller adds the idle cycles, and a
testbench assertion checks the rule at each macro's pins. Every test path
is a single-cycle path at 8.333 ns, with no exception.

Control
~~~~~~~

A test starts from the register port with a write of ``MBIST_CMD`` whose
upper half holds the key 0x4D42. A start is accepted only while
``CTRL.enable`` is 0, no clear runs and no test runs, which means that the
histogram pipeline, the threshold pass and the returning stream are idle
and ``pix_ready`` is low. An accepted start clears the test's status and
result registers. Otherwise the start is acknowledged, ignored and sets
``MBIST_STATUS.rejected``. A write without the key changes nothing, so the
random data that a host or a test writes to unused addresses cannot start
a test.

While the test runs:

* a write of ``CTRL`` is acknowledged, ignored and sets
  ``FLAGS.locked_write``, like a write to a locked register;
* a write of ``MBIST_BANKS`` is acknowledged, ignored and sets
  ``MBIST_STATUS.rejected``, as does another start;
* a write of ``MBIST_CMD`` with the key and ``stop`` ends the test within 8
  cycles, with ``MBIST_STATUS.stopped`` set and ``done`` clear;
* every register reads as usual, with ``MBIST_STATUS.busy`` high, and the
  configuration registers can be written, as always with the enable at 0.

The test runs the banks selected by ``MBIST_BANKS`` in groups of at most
four: banks 0 to 3 (the west stack) at once, then banks 4 to 7 (the east
stack). A group with no selected bank is skipped, and a start with no bank
selected ends at once with ``done`` set and ``fail`` clear. A mismatch sets
``fail`` and its bank's flag, and the test runs on to the end, so the flags
show every failing bank. The first failing read is kept in ``MBIST_FAIL``
and ``MBIST_BITS``; when several banks fail on the same read, the lowest
bank is kept.

The test leaves every tested word at zero and the untested banks as they
were. It writes no register outside its own and no flop of the pipeline,
the pass or the threshold table. The clear that every rise of
``CTRL.enable`` runs zeroes both sets of every bank in 256 cycles before
``pix_ready`` rises, so the first tile after a test is counted from zero
and its thresholds equal the reference model's, as after reset. A stopped
test leaves test data in the tested banks, which that clear removes in the
same way. A core reset (``rst_n``) ends a test at once and resets its
registers; a reset of the register port alone (``reg_rst_n``) leaves it
running.

Scan and test mode
~~~~~~~~~~~~~~~~~~

Every test flop is a scan flop on a chain, ordered and stitched like the
rest. The wrapper's select is the registered select ANDed with the inverse
of ``test_mode`` and ``scan_en``, so in shift and whenever ``test_mode`` is
high the SRAM pins carry the function's signals and the test logic drives
nothing into the macros.

Units and placement
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - role
   * - ``dhc_mbist_control``
     - the test registers, the start, stop and reject rules, the element,
       order and address sequence, the group order, and the first failure
   * - ``dhc_mbist_channel`` (four)
     - for the two banks that face one channel: the registered test
       operation of each bank, the compare of each bank's port A read data,
       as the bank's own capture register holds it, with the expected word,
       and the failing bits
   * - ``dhc_sram_512x16``
     - the wrapper's multiplexers and the data pattern from two bits
   * - ``dhc_hist_bank``
     - two more capture flops for the read data's spare bits [15:14], which
       only the compare uses

The control sends one operation a cycle to the four channel units
(addresses, enables, the data polarity and background, the banks of the
group and a select for each stack), 31 nets, and gets back a fail flag a
bank and the failing bits of the lower failing bank of each channel. Each
channel unit is placed at its channel's mouth, beside the corridor along
the stack's inner edge, and registers the operation again from there. Its
26 nets into the wrappers and the 32 read-data bits that it compares then
stay at the mouth, and the long wires are the control's 31 nets to each
unit, each with a whole cycle.

The placement of the units is the flow's (``PLACE_NEAR`` in
``x16/mbist/config.mk``): each unit's cells are laid out at its mouth and
held there through the timing-driven placement, and detailed placement
legalizes them. Left free, the placer put the east stack's units beside
the control, 700 um from their banks, because the read data that they
compare already run to the pass in the center, and every build then
overflowed global routing at a corner of the east stack's corridor (run
record "Memory test revision: floorplan and closure"). The control itself
is left to the placer, which puts it between the register file and the
west stack's upper channel.

Test time and power
~~~~~~~~~~~~~~~~~~~

Four banks at once is the most that the power limit allows. The Liberty
view gives an SRAM 19.6 pJ a read and 23.5 pJ a write at the typical
corner, so a bank under test draws about 2.75 mW over its group (4,608
reads and 4,096 writes in 7,698 cycles) and about 5.2 mW in element 7.
The limit applies to the mean over the whole test, which the project's
own power run measures on the testbench's activity, with each SRAM access
counted at its clock edge (run record "Memory test revision: floorplan
and closure"):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - typical corner, mW
     - test, four banks at once
     - all eight at once
     - idle channel
   * - clock network
     - 5.72
     - 5.74
     - 4.98
   * - sequential
     - 5.90
     - 5.88
     - 4.46
   * - combinational
     - 1.48
     - 1.48
     - 1.13
   * - SRAMs, accesses counted
     - 11.63
     - 23.25
     - 7.43
   * - total
     - 24.72
     - 36.36
     - 18.02

With all eight banks at once the channel would draw 36.4 mW, so the test
runs one stack at a time. Element 7 alone, four banks reading and writing
in every cycle, is an estimate of about 20.7 mW in those SRAMs for 512
cycles (4.3 us) a group, above the limit for that window but not over the
test. The idle figure is an upper bound: its window is the 1,111 cycles
after the resets, which still hold the tail of the clear that follows a
core reset.

With the default mask of all eight banks the test takes two groups, at
most 15,440 cycles (15,395 in a simulation of the RTL), about 129 us at
120 MHz.

With the test idle its flops stand behind five clock gates that stay shut,
and only the two capture flops of each bank's spare bits and the clock
tree to the gates cost power. On the sustained workload sign-off reads
24.90 mW, 0.84 mW over the 512x16 derivative's 24.06 mW and under the
25.0 mW limit. Counted access by access, the SRAMs draw about 8.8 mW more
on that workload than sign-off's figure gives them, in this revision and
in the derivative alike (run record "Memory test revision: floorplan and
closure"), which is listed as open.

Registers and REVISION
~~~~~~~~~~~~~~~~~~~~~~

The test registers take 0x30 to 0x34, which the testbench's reserved-address
probes do not use (interface, "Memory test"). ``REVISION`` reads
0x0102_7800: bits [31:24] give the base-layer revision of the die, 1 for
this second base-layer revision of die 2, and every earlier revision reads
0 there. The testbench's patch ``x16/mbist/tb.patch`` makes the bench
expect this code and the five registers, and the bench then fails on the
512x16 derivative.


Verification runs
-----------------

The testbench (``tb/seamark_dhc_tb.sv``, with the scoreboard in
``tb/dhc_reference.sv``) is self-checking: every outgoing, defect and
register beat is compared with the reference model's values, and each run
ends in ``BENCH PASS`` or fails. Sign-off runs the bench list of
``design.json`` on the RTL, on both netlists and under its mutants, so those
runs must finish in 40 s together. The long run is kept out of that list and
runs in ``make signoff`` alone (``make long_bench``).

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - what it drives and checks
     - where
   * - ``workload``
     - the sustained workload; gives the throughput, defect latency and pass
       length figures
     - bench list
   * - ``stream``
     - one beat a cycle across tile 0 and pass 0, stalls only where the
       block reports a pass stall
     - bench list
   * - ``reset_core``
     - core resets in mid-tile and during a pass, each checked over the next
       two tiles, and the latency through the reset synchronizer
     - bench list
   * - ``hub_latency``
     - ``def_ready`` low for 2,000 and 5,000 cycles across a returning tile
       boundary, a late hub and a hub that returns a tile two tiles later
     - bench list
   * - ``reg_reset``
     - register interface resets swept across a write, writes and reads
       right after reset, a core reset while a read acknowledge crosses
     - bench list
   * - ``tile_drain``
     - same-bank bins at a tile's end with ``dfo_ready`` toggling
     - bench list
   * - ``thresholds``
     - threshold rule cases, including the fallback at the zero bin
     - bench list
   * - ``table_swap``
     - a table change at the tile boundary
     - bench list
   * - ``conflicts``
     - bank conflicts with the programmed skew, and the edge beat
     - bench list
   * - ``late_return``
     - a late returning stream against the last-beat gate
     - bench list
   * - ``enable_restart``
     - enable cleared and set again with beats held, locked configuration
       writes
     - bench list
   * - ``config``
     - every edge boundary, register map, flags against their events
     - bench list
   * - ``tile_count``
     - 1,024 tiles at one beat a cycle, every outgoing and defect beat
       compared; ``IN_TILES`` and ``RET_TILES`` must read 1,024, ``STALLS``
       0, ``PASS_MAX`` 256 to 1,500 and ``FLAGS`` clear; about 4.2 million
       cycles
     - ``make signoff`` only

``tile_count`` is the only run that reaches bit 10 of the tile counters. A
tile is 4,096 beats and the input takes one beat a cycle, so no shorter run
can, and the mutants check, which runs the bench list alone, does not count
it.

The third revision's bench is the base's with ``eco/floor/tb.patch``
applied, and its list in ``eco/floor/design.json``. Sign-off takes at most 12
entries, so each floor run follows a base run in one entry, after both
resets: ``reg_reset,floor_resets``, ``thresholds,floor_segments,floor_extremes,floor_nonrising``,
``late_return,floor_cases,workload_floor``, ``enable_restart,floor_lock`` and
``config,floor_registers``. The base runs read the base's cases with every
floor at its reset value of 0, so they hold the revision to the base's
expected results. A case folder may hold ``floor.hex``, which the bench
writes to the ``FLOOR`` registers before the enable.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it drives and checks
   * - ``floor_registers``
     - reset value 0, write and read back of 0, 1, 127, 0x80 (stores 0),
       0xFFFFFFFF (127) on each ``FLOOR`` register, bits 31 to 7 read 0,
       0x0B and 0x10 unaffected
   * - ``floor_lock``
     - ``FLOOR`` written while a tile streams: acknowledged, unchanged,
       ``FLAGS.locked_write`` set, the tile classified with the floors held
       at the enable's rise; written again after the enable falls: stored
   * - ``floor_resets``
     - a register port reset alone keeps the floors, a core reset alone
       clears them, a cut write lands once or not at all
   * - ``floor_segments``
     - one segment's floor at a time (6, 11, 53, 96), every pixel against
       the scoreboard
   * - ``floor_extremes``
     - floors of 127, 1, 3 and 0 with an edge at 0
   * - ``floor_nonrising``
     - the design review's tables that do not rise: a zero difference dark
       at ``F`` = 0, a dark pixel turned bright, a bright threshold stored
       as +127
   * - ``floor_cases``
     - the model's cases ``floor_segment0`` to ``floor_segment3`` and
       ``floor_unordered``
   * - ``workload_floor``
     - the sustained workload at a floor of 9 on every segment

The speed grade runs the third revision's bench and list unchanged. Its
first metal stepping adds ``grade150/m1/tb.patch``, which makes the bench's
register model expect ``REVISION`` at 0xFF (so every map check reads it),
and one run in the entry ``config,floor_registers,revision``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it drives and checks
   * - ``revision``
     - ``REVISION`` after reset; the addresses one bit away from 0xFF and
       0x80 read 0; five patterns written with the enable at 0 and at 1
       (during a tile) leave it unchanged and set no ``FLAGS`` bit; the
       first access after a register port reset and after a core reset
       in mid-traffic reads it

The memory test revision's bench (``x16/mbist/tb.patch``) expects its
``REVISION`` and test registers in every map check, and adds four runs,
each chained into an entry of the derivative's list, with the bench's SRAM
model (``tb/mbist``), which plants the fault that a run arms and counts
each bank's accesses:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it drives and checks
   * - ``mbist_pass``
     - a test of all eight banks on fault-free SRAMs: busy at once,
       ``done`` alone at the end, the cycle bound, each bank's port
       accesses against the element table, then two tiles whose counts and
       thresholds match the scoreboard (entry ``conflicts,mbist_pass``)
   * - ``mbist_fault``
     - a test of one bank with one fault armed by plusargs, its status,
       first failure and failing bits against the ones that the element
       table predicts (entry ``tile_drain,mbist_fault``; ``make
       mbist_faults`` runs it for 45 faults)
   * - ``mbist_requests``
     - every outcome of the interface's table: starts during the clear, in
       mid-tile, during a pass and during a test, writes without the key,
       a keyed start and stop together, stops, ``CTRL`` and
       ``MBIST_BANKS`` writes during a test, the ports' valids low
       throughout, and tiles after the test (entry
       ``stream,mbist_requests``)
   * - ``mbist_resets``
     - a core reset and a register port reset alone in mid-test, and the
       first access after each (entry ``hub_latency,mbist_resets``)

Power recovery in the 512x16 derivative
---------------------------------------

Both 512x16 revisions pass sign-off's power check only because the check
takes an SRAM's access energy from the duties of ``MEN``, ``WEN`` and
``REN`` as if they were independent. In the bank a read has ``MEN`` and
``REN`` high together and a write ``MEN`` and ``WEN``, so the check gives
the eight SRAMs 4.6 mW on the sustained workload where every access,
counted at its clock edge with the typical Liberty's energy (19.57 pJ a
read, 23.47 pJ a write), gives 13.49 mW. On that basis the 512x16
derivative draws 32.9 mW and the memory test revision 33.8 mW, against the
derivative's 25.0 mW. The third base-layer revision of the die, level
``seamark_dhc_x16_lp``, brings the memory test revision's function within
25.0 mW with every access counted, in the derivative's die with its pins,
pin order, outline and SRAM places, at 120 MHz, with every clock, mode,
port, budget, uncertainty, derate, full scan, clock gating, spares, the 3%
drop and Metal5 as the top signal layer. The build is under
``build/x16lp/``, with the settings of ``x16/lp/config.mk`` over the memory
test revision's; the new units are in ``rtl/lp/``, and ``x16/lp/rtl.patch``
connects them and adds the clock gates.

Sign-off's limit for the revision is the check's power less its SRAM
figure, plus the SRAMs' power that the testbench counts on the same
workload run and prints as ``FIGURE sram_mw`` (``power_counted_mw``, at most
25.0 mW). We aim at 24.0 mW or less.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

On the memory test revision's sustained workload, sign-off's power check
reads 6.03 mW in the clock network, 11.59 mW in the flops and 2.68 mW in
combinational cells. Its instance report puts 11.0 mW in the 7,319 scan
flops, about 5.4 uW in each flop whose clock runs every cycle and much
less behind a clock gate that is mostly shut. The eight banks' 808 flops
take 4.4 mW, the classifier 2.0 mW, the difference unit 1.3 mW and the
vote transport 0.6 mW, almost all at clock pins of registers that load in
every cycle whether or not they hold a vote.

Counted, the SRAMs take 13.5 mW: the votes' read-modify-writes about
11.1 mW (88,999 votes in 345 us, 43 pJ each), the threshold pass's reads
and clears about 2.0 mW and the clear after the enable about 0.35 mW. The
workload repeats bins. Over the model's image, 70.5% of the votes to a bank
go to the word that the bank's previous vote went to, 84.8% to one of its
two most recent words and 89.0% to one of its four.

Vote cache
~~~~~~~~~~

Each bank keeps its two most recent words in a write-back vote cache
(``dhc_vote_cache``) next to its increment register. An entry holds a
valid bit, the word's 9-bit address (set, segment, gray bin and word) and
its 14-bit count. A vote to a cached word (a hit) updates the entry and
uses neither SRAM port. A vote to another word (a miss) reads the word on
port A as before, takes an entry for it and writes the entry's old word
back on port B. One entry would cut the votes' SRAM power to about 3.3 mW
and two to about 1.7 mW, which puts the channel at about 26.0 and 24.4 mW
on the memory test revision's logic before the cache's own flops. One
entry leaves no margin, so the bank has two, and four would add 384 flops
for another 0.4 mW of SRAM power. The cache takes 49 flops a bank (two
valid bits, addresses and counts, and the recency bit), and
with the write-back stages, the write-back register and the forward
register, less the increment and write registers that they replace, the
revision has 600 flops and 113 clock gates more than the memory test
revision (8,381 and 424 after synthesis).

The hit decision compares the transport register's address with both
entries before port A's read edge, so a hit never enables the port. A miss
takes an empty entry, the lower one first, else the entry used less
recently. Its address replaces the entry's at the miss's read edge, and
every vote carries its entry number through the read and increment
stages. The increment stage adds the vote's count to its base and
saturates at 16,383 as before, and the sum is stored in the vote's entry at
the edge that ends the stage. No vote writes its own count to the SRAM.

Port B belongs at edge ``t+2`` to whatever used port A at edge ``t``, as in
the other revisions: a miss writes back the word that its entry held, the
pass clears the word that it read, and the clear after the enable clears a
word on each port. A miss that took an empty entry leaves port B idle. The
write-back is the old entry's address and count, taken from the entry in
the miss's increment stage: every vote to that word is older than the miss,
so its sum is already stored there, and the miss's own sum replaces it only
at the same edge. The write-back register (``dhc_write_back``) carries the
old address from the miss's read edge and keeps address and count for one
cycle after the port B write, to the edge after it.

Forwarding
~~~~~~~~~~

A vote's old count comes from one source, chosen in its read stage. For a
vote in the transport register in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - vote
     - its word
     - source of the old count
   * - hit in entry ``e``
     - in the cache
     - entry ``e`` (every earlier vote has stored its sum by edge 1)
   * - miss
     - replaced in cycle -1 (written back at edge 1)
     - port B's write data at edge 1
   * - miss
     - replaced in cycle -2 (written back at edge 0, the read's own edge)
     - write-back register, in cycle 1
   * - miss
     - replaced in cycle -3 or earlier, or never cached
     - the SRAM, read at edge 0

Both write-back sources are captured at edge 1 in one forward register, so
the increment stage chooses from three values (entry, forward register,
captured read data) as the other revisions choose from three (increment
register, write register, read data). The loop from the entry through the
adder and saturation back to the entry closes in one cycle, and neither it
nor the scheduler's stall to the input stage takes another stage. Between
two replacements of one word a miss must take it again, so a word is never
replaced in two cycles in a row, and one forward register is enough.

Without the write-back sources a miss one or two cycles after its word was
replaced would read the SRAM's old count: with an entry holding word A at
20 and the SRAM at 0, a miss to B in cycle 3 replaces A, whose write lands
at edge 5, and a vote to A in cycle 4 reads 0 and stores 1 instead of 21
(design review, PR-1). An assertion in the bank fails when a miss takes
the SRAM's read data although its word was written on port B at its read
edge or at the edge after it.

Finished set and the pass
~~~~~~~~~~~~~~~~~~~~~~~~~

From a tile's end until its pass starts, each bank writes back the entries
that hold words of the finished set. Such a write-back goes in a cycle in
which port A is idle (no miss, pass read or clear) and the entry takes no
vote, and then uses port B two cycles later exactly as a miss's write-back
does, including both forwarding sources. The pass starts only when no bank
has a vote, entry, write-back or write-back register of the finished set.
So the pass always reads the SRAM, a hit never touches the finished set
while the pass reads it, and the pass's clear leaves no entry or
write-back of its set behind (PR-2). The pass reads in any cycle without a
miss, so it now shares port A only with misses and write-backs of the
finished set, and its bound of 1,500 cycles holds with more room.

The tile's last beat may still hit an entry of the finished set after the
tile's end. The write-back of that entry then waits for the cycle after
the hit, and the hit's sum is stored in the entry at the edge before the
write-back reads it.

Edges, resets and the memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A count in an entry saturates at 16,383, as in the SRAM.
* A fall of ``CTRL.enable`` empties every entry and drops every pending
  write-back, as it drops votes in flight in the other revisions. The clear
  on the next rise writes every word, so no count of the earlier run is
  written back later and the first tile sees zeros.
* A core reset empties every entry and the write-back register. A reset of
  the register interface alone does not touch them.
* The memory test starts only with ``CTRL.enable`` at 0 and no clear
  running, so it never meets an entry or a write-back, and the first tile
  after a test sees zeros.

The cache is invisible at the ports. The revision is not register for
register equivalent to the memory test revision, because an SRAM word now
lags its count, but its netlists are proved equal to its own RTL.

Clock gating
~~~~~~~~~~~~

Logic is recovered where registers load without need, by cause, with the
gain that the memory test revision's instance report gives for each:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - registers
     - gate opens
     - estimated gain
   * - bank read and increment stages, forward register
     - a vote, pass read or write-back in the stage before
     - 2.0 to 2.5 mW
   * - bank read data capture
     - a miss, a pass read or a memory test read at the edge before (not
       on a hit)
     - in the line above
   * - each cache entry
     - a miss that takes it, or a vote's sum for it
     - (new flops)
   * - vote transport, each bank's register
     - a vote issued to that bank
     - about 0.4 mW
   * - every functional unit (input stage, difference unit, coalescer,
       scheduler, transport, banks, pass, table, classifier, output
       FIFOs)
     - ``CTRL.enable`` or the cycle after its fall, the clear, or the memory
       test running (banks)
     - none on the workload; the memory test's and an idle channel's logic
   * - the memory test's units while idle
     - unchanged (five gates, shut while the test is idle)
     - none

The register trees' slew aim of 0.2 ns is kept unless the setup and hold
margins of the routed revision show room; the run record gives the
figures.

Every gate is a ``dhc_clock_gate`` with ``scan_en`` on its test enable, so
scan shift clocks every flop as before. A gate's enable is taken from
flops or from the transport register's address compare, never from a
path that starts in the same cycle's SRAM read data.

Registers and REVISION
~~~~~~~~~~~~~~~~~~~~~~

``REVISION`` reads 0x0202_7800: base-layer revision 2 of die 2, at 120 MHz,
stepping 0. Nothing else changes at the ports: function, registers, test
order, four banks at once and the test's 15,395 cycles are the memory test
revision's, and so are defect latency (4 cycles) and the pass bound (1,500
cycles). Because the pass now reads in cycles with a hit, it takes 414
cycles on the workload instead of 732 and stalls the input less often, so
the workload's throughput is 3,991 pixels per 1,000 cycles instead of
3,990. So ``pix_ready`` does not fall in exactly the same cycles as in the
memory test revision on that workload, though every bound of the
interface holds.

Verification
~~~~~~~~~~~~

The memory test revision's testbench, with ``x16/lp/tb.patch``, is the
revision's bench. The patch expects the new ``REVISION``, prints
``FIGURE sram_mw`` in the workload run, and compares every word that the
pass reads from the finished set with the reference model's count for the
tile (PR-2), because a threshold depends only on a histogram's tails and
the end-to-end comparison cannot see a wrong count in the bins near zero.
Directed cases, joined to existing runs so that the bench keeps twelve
runs under 40 s, reach every edge above:

* a miss to a replaced word one, two and three cycles after its
  replacement;
* the next tile's first vote replacing a finished-set entry just before the
  pass reads that word, and the tile's last beat hitting a cached word of
  the finished set;
* a saturated count held in an entry;
* entries alive at a fall of ``CTRL.enable``, at a core reset alone and at a
  register interface reset alone;
* the memory test started after functional tiles;
* pass stalls with misses in every bank.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - case
     - what it drives and checks
     - bench list entry
   * - ``cache_forward``
     - misses one, two and three cycles after their word's replacement in
       every bank, the next tile's first vote replacing a finished-set word
       that the pass reads a few edges after its write-back, the last beat
       hitting cached words of the finished set
     - ``table_swap,cache_forward``
   * - ``cache_pass_stalls``
     - a pass that falls behind while every bank misses, with the pass's
       stalls reported
     - ``tile_drain,mbist_fault,cache_pass_stalls``
   * - ``cache_resets``
     - a register interface reset alone with entries alive (their counts
       kept and read by the pass), a core reset alone (nothing written after
       it, the next tile counted from zero)
     - ``reset_core,cache_resets``
   * - ``cache_mbist``
     - entries alive at the enable's fall, nothing written back after it,
       the memory test of banks 0 to 3 with exactly its element table's
       accesses, and the next tile's pass reading zeros
     - ``conflicts,mbist_pass,cache_mbist``

Each case checks from the SRAM model's accesses that it reached the state
it was written for. The saturated count held in an entry is reached by the
existing ``config`` run. The bench's own SRAM core (``tb/lp/``) behaves as
the kit's behavioural core and reports every access and pin toggle to a
bench package, which gives both the pass reads and ``FIGURE sram_mw``
without reaching inside the design; the memory test's 45 fault runs give
the same first failures with it (``make x16lp_faults``). ``make
x16lp_bench_checks`` also runs the bench on the memory test revision's RTL
(it must fail on ``REVISION``), on a bank without the write-back register
(``tests/cases/lp_no_write_back.patch``: the count comparison alone, with
assertions off, and the bank's assertion alone must each fail) and with the
kit's core in place of the bench's (it must fail at once).

Fixes in the revisions that the chip takes
------------------------------------------

The chip takes four revisions: the third revision (``seamark_dhc_floor``),
the grade's first stepping (``seamark_dhc_150_m1``), the compact
derivative (``seamark_dhc_compact``) and the power recovery revision
(``seamark_dhc_x16_lp``). Each of them carries four fixes of the RTL, as a
patch over its own sources (``fixes_rtl.patch`` in the revision's folder),
and its bench carries a test of each (``fixes_tb.patch``). The base, the
second stepping, the grade, the 512x16 derivative and its memory test
revision keep the RTL of release 1.7 and the four faults, which the design
review lists among the known weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - area
     - with the fixes
     - in the five revisions without them
   * - threshold pass
     - The read schedule starts with the pass, so no bank is behind it at
       the start: spread votes cost no hold cycle, and a flat tile at most
       256.
     - The schedule starts at the tile's last beat, about 10 cycles before
       the pass: spread votes cost 2 hold cycles a tile, a flat tile 257,
       and 258 with two bins of one bank in each beat.
   * - outgoing FIFO
     - The difference stages never hold for it. Its almost-full flag stops
       the input while there is room for every beat already accepted, so
       the pass starts about 10 cycles after the tile's last beat whatever
       ``dfo_ready`` does.
     - A full FIFO holds both difference stages and the input, so with
       ``dfo_ready`` low from 1 to 4 beats before a tile's last beat the
       pass waits for ``dfo_ready`` and can end late.
   * - register port under a core reset
     - The core side of the handshake takes no reset of its own and
       acknowledges an access only once the core has run through it, so an
       acknowledged access completes with its own data and is never
       performed again.
     - A core reset alone that ends while the register side completes an
       access makes the core perform it again, and a read's data can change
       as the register side loads them.
   * - assertions
     - Every assertion is off while ``test_mode`` is 1.
     - Assertions may fire in scan test.

Threshold pass
~~~~~~~~~~~~~~

The pass starts once the votes of the tile's last beat are written, about
10 cycles after that beat. The schedule asks for 256 x t / 1,400 words of
every bank t cycles after the pass starts, while ``PASS_MAX`` and
``FLAGS.late_pass`` count from the tile's last beat. A schedule that started
at the beat itself would already ask about two words of every bank at the
pass's start, and every bank would then be behind it. A pass then ends within 1,400 cycles of its start, plus
the search of the last cell. Its start waits for the votes in flight, a few
cycles more where they meet in one bank, and in the power recovery revision
for the cache's write-back of the finished set. The longest pass seen is
1,427 cycles, in a review run with four bins of one bank in every beat; the
benches' longest is 1,424.

Outgoing FIFO
~~~~~~~~~~~~~

The outgoing stream keeps its head register and has a store of eight
entries. Once its almost-full flag is seen, at most four beats can still
arrive: those in the main register and both difference stages, and one in
the skid register or at the port, since ``pix_ready`` is high only while the
skid register is empty. The flag is a flop set when the store holds four or
more beats after the edge, and it takes ``pix_ready`` low. With
``dfo_ready`` high every beat goes through the head and the store stays
empty, so the input runs at one beat a cycle. A short ``dfo_ready`` stall
leaves beats in the store without stopping the input, and the sustained
workload with ``dfo_ready`` high in a random 94% of cycles gives 3,701
pixels per 1,000 cycles, where a store that never fills would give 3,754. The difference stages now hold only for the histogram,
so every accepted beat reaches the banks, and an assertion states that the
FIFO never takes a beat while it is full. A copy with room for three beats
in flight fails that assertion in the bench's stream run.

Register port under a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side of the handshake (the request synchronizer, a three-stage
access pipeline and the acknowledge) has no reset. The register side's
reset clears the request, which reaches the core through the request
synchronizer. The core reset reaches the handshake through a two-stage
synchronizer of its own, ``running``, so neither reset changes a
handshake flop between ``clk`` edges. An access is performed in a cycle
in which the synchronized request is high, the acknowledge and the
pipeline are empty and the core runs. The acknowledge rises three edges
later if the core ran throughout, so a core reset that begins before the
first edge after the access, which may have torn the read data, cancels
it, and the request waits for the reset's end and is performed then. A
reset that begins later does not cancel the access. Its read data are
whole, and a write is cleared by the reset. An acknowledged access stays
acknowledged through a core reset until the request falls, and its read
data, in flops without reset that load only on a performed read, stay as
they are. The three edges put ``reg_ack`` about one ``reg_clk`` cycle
later than in the revisions without the fixes.

Assertions in scan test
~~~~~~~~~~~~~~~~~~~~~~~

Every module with an assertion takes ``test_mode`` on a port that no logic
reads, and each assertion is disabled while it is 1, since scan shift loads
states that functional operation never reaches. Leaving scan test with both
resets restores functional operation, as before.

Layouts
~~~~~~~

The fixes add about 350 flops and 760 cells to a synthesis (the compact
derivative: 27,585 cells against 26,822), most of them six FIFO entries of
56 bits, so neither the third revision's ECO on the second
stepping's database nor the stepping's metal-only ECO on the grade's can
carry them. Both are laid out anew on the chip's floorplan. The third
revision is built from synthesis at 8.333 ns in the base's die, with the
second stepping's pins and constraints and the grade's settings otherwise,
spare cells included (``eco/floor/config.mk``). The stepping is built from
synthesis with the grade's settings at 6.667 ns in the grade's die
(``grade150/m1/config.mk``). Sign-off holds both to the chip's ports, pin
shapes and outline with ``[frozen]``. Their earlier ECOs stay in the tree
(``eco/floor/`` and ``grade150/m1/``) and run at commit 797ce77, release
1.7. The compact derivative and the power recovery revision are laid out
again with their own settings. The ``REVISION`` codes do not change, so a
code does not tell a fixed part from one of release 1.7.

Verification
~~~~~~~~~~~~

Each of the four revisions' bench runs its earlier runs, which pass
unchanged, and these tests:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - test
     - checks
   * - ``pass_spread``
     - the first fault's case for three tiles: ``pix_ready`` high in every
       cycle after the clear and ``STALLS[31:16]`` 0 after each pass
   * - ``pass_flat``
     - flat tiles, one and two bins of one bank a beat: at most 256 hold
       cycles a tile
   * - ``output_stall``
     - ``dfo_ready`` low for 3,000 cycles from several places around a
       tile's last beat: ``PASS_MAX`` at most 1,500, ``FLAGS.late_pass``
       clear, every difference beat on ``dfo`` in order
   * - ``reset_ack``
     - reads and writes with a short ``rst_n`` pulse swept across the
       access: a read returns ``ALLOW0``'s value or, when acknowledged no
       sooner than an access after the reset can be, its reset value, and
       an acknowledged write of ``CTRL`` leaves the enable at 0
   * - ``scan_assertions``
     - scan shift and capture with random ``scan_in`` and inputs: no
       assertion fires, and a tile runs after leaving scan test

RTL freeze
----------

The RTL was frozen at commit 166b7e9, after the first full pass through
routing and sign-off showed no report, review or failing test that called for
a change. A later RTL change needs a reason from a report, a review or a
failing test, and its record names it.

Two changes followed. The first came at commit 6f216d3. The equivalence proof that pairs the
netlist's registers one to one with the RTL's failed at the SRAM address pins
and left the bin counts undecided, and sign-off's ``rtl`` check left the same
bin counts to random runs. The cause was the library: its only flip-flop with
a set pin is a scan cell, so synthesis stored every register that resets to 1
as its complement (232 bits: the default edges, allowances and skews, the SRAM
clear flag, the edge-order flag and the acknowledge synchronizer), and such a
register does not pair with its RTL namesake. Configuration words are now
stored relative to their reset values, the clear flag became ``clear_done``
and the edge-order flag ``edges_unordered``, and the synchronizer holds its
input relative to its reset value, so every flop resets to 0. Nothing changed
at the ports or in the registers' read values; the testbench passes with the
same figures, and the paired proof passes (run record "Register-by-register
equivalence").

The second came after release 1.7: four faults, each with a failing case at
the ports, were fixed in patches of the four revisions that the chip takes
(see "Fixes in the revisions that the chip takes"). The base's RTL and the
other revisions' patches did not change.

.. include:: workload.rst
