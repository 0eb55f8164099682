Compact derivative: closure by path class and power
===================================================

The derivative's floorplan is the one of the run record "Compact
derivative: floorplan and routing trials" (trial D). This record follows its
build from placement to sign-off: the path classes at each stage against
the third revision, the power limit that the first full sign-off missed,
and the two layout faults that it found.

Path classes
------------

Worst slack in ns of each class (``make compact_classes``; setup at the
slow corner, hold at the fast corner, 5% derates and the uncertainties) on
a build of commit bcb6c32. Placement has ideal clocks; "routed" is the
routed database on its first extraction, before the ECO rounds, of which
there were none, so it equals "final". The third revision's column is its
routed database at the same constraints (``make path_classes
CLASS_DB=build/floor/final/seamark_dhc_floor.odb ...``, as in the run
record "Speed grade 150 MHz: path classes of the 120 MHz layout").

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 11 12 11

   * - class
     - placed
     - tree
     - routed
     - final
     - final hold
     - third revision
     - its hold
   * - SRAM read to capture
     - +0.141
     - +0.956
     - +1.190
     - +1.190
     - +1.780
     - +1.526
     - +1.791
   * - SRAM inputs
     - +0.953
     - +1.131
     - +1.349
     - +1.349
     - +0.219
     - +2.163
     - +0.160
   * - increment-and-forward loop
     - +0.940
     - +1.812
     - +1.995
     - +1.995
     - +0.130
     - +2.127
     - +0.119
   * - ``pix_ready``
     - +2.742
     - +2.540
     - +2.809
     - +2.809
     - +0.222
     - +2.911
     - +0.185
   * - table lookup
     - +2.658
     - +3.066
     - +3.559
     - +3.559
     - +0.311
     - +3.462
     - +0.305
   * - register read (crossing, 8.0 ns bound)
     - +0.322
     - +1.236
     - +1.803
     - +1.803
     - +0.394
     - +0.964
     - +0.410
   * - reset release
     - +2.534
     - +1.325
     - +1.878
     - +1.878
     - +0.095
     - +2.810
     - +0.114
   * - crossings to ``reg_clk``
     - +6.912
     - +6.928
     - +6.974
     - +6.974
     - no check
     - +7.094
     - no check
   * - wide-bus inputs
     - +1.758
     - +1.474
     - +1.840
     - +1.840
     - +0.094
     - +0.839
     - +0.086
   * - wide-bus outputs
     - +2.777
     - +2.509
     - +2.650
     - +2.650
     - +0.146
     - +3.007
     - +0.113
   * - returning bus in
     - +1.825
     - +1.617
     - +2.120
     - +2.120
     - +0.095
     - +0.843
     - +0.163
   * - returning bus out
     - +1.674
     - +1.935
     - +2.410
     - +2.410
     - +0.361
     - +2.695
     - +0.278
   * - all paths
     - -1.146
     - +0.956
     - +1.106
     - +1.106
     - +0.089
     - +0.839
     - +0.056

At placement the worst path (-1.146 ns) is the classifier's lookup index
into its lookup registers, a fanout that placement's repair had not yet
buffered, and the SRAM read has only +0.141 ns because the clocks are still
ideal and the SRAMs' 1 ns lead is not there yet. After the tree every class
has over 0.9 ns. The grade's RTL patch shows in the port classes: the
wide-bus and returning inputs gain about 1 ns over the third revision,
because the handshakes' late inputs now choose last. The SRAM read keeps
0.34 ns less than in the third revision, with the SRAMs' branch about 1 ns
ahead in both; this record does not split that difference further.
Sign-off's ``slack`` check, with the slow corner's
capacitance scaled by 1.12, gives +0.881 ns setup and +0.059 ns hold.

Power
-----

The first full sign-off of the derivative (commit 10eedea) read 30.08 mW
against the limit of 29.0 mW. Against the third revision's 28.89 mW, in
sign-off's own breakdown:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - mW
     - third revision
     - derivative, first
     - derivative, final
     - final less third
   * - clock network
     - 6.588
     - 7.371
     - 5.593
     - -0.995
   * - sequential
     - 11.123
     - 11.479
     - 11.402
     - +0.279
   * - combinational
     - 2.925
     - 2.977
     - 2.976
     - +0.051
   * - SRAMs
     - 8.250
     - 8.252
     - 8.253
     - +0.003
   * - leakage
     - 0.012
     - 0.012
     - 0.012
     - +0.000
   * - total
     - 28.885
     - 30.079
     - 28.224
     - -0.661

Cause. Per instance, the clock network's cells took 6.78 mW against 6.01 mW
in the third revision: 1,559 tree buffers against 1,406, with 0.58 mW more
internal power and 0.20 mW more on the clock nets. The register tree on
``clk`` had 332 leaves for 1,743 clock pins (5.3 a leaf) against 274 in the
third revision (6.3 a leaf), and twice as many buffers in its upper levels
(97 against 44). The sequential rise is the grade's RTL, not the layout: the
outgoing stream's flops take 0.23 mW more (the patch forms both next states
and lets the late input choose, so the entries load more often), and the
classifier's 36 more flops (the fifth defect FIFO place and the credit)
0.18 mW.

The tree builder's leaves aim at the libraries' own slew, 92.5 ps at the
registers (its log, LPN-0154), at 8.333 ns as at any period. Trees built
with the builder's own settings on the placed database were judged by the
clock group of a power report with default activity (a relative figure; it read 6.72 mW for
the first tree and 5.79 mW for the base's tree at the same stage):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - register tree
     - clock group (mW)
     - tree buffers
     - setup (ns)
     - hold, fast (ns)
   * - as built first (slew aim 0.09 ns)
     - 6.72
     - 1,554
     - +1.102
     - +0.100
   * - cluster diameter 100 / 150 / 200 / 400 um
     - 6.36 / 6.57 / 6.27 / 6.46
     - 1,746 / 1,573 / 1,428 / 1,446
     - +1.102 to +0.947
     - +0.100
   * - diameter 200 um, no buf_16 / only buf_2 and buf_4
     - 6.09 / 5.99
     - 1,691 / 1,926
     - +0.928 / +1.090
     - +0.100
   * - diameter 200 um, no wider clock wires / skew bound 0.25 ns
     - 6.27 / 6.27
     - 1,428
     - +1.013
     - +0.100
   * - diameter 200 um, slew aim 0.2 / 0.3 / 0.4 / 0.5 ns
     - 5.36 / 5.25 / 5.87 / 5.49
     - 1,446 / 1,410 / 1,672 / 1,682
     - +0.981 to +1.148
     - +0.100
   * - slew aim 0.3 ns
     - 5.38
     - 1,565
     - +1.088
     - +0.100
   * - slew aim 0.2 ns (kept)
     - 5.33
     - 1,605
     - +0.956
     - +0.100

The cluster diameter moved the figure without a trend; the slew aim took
1.2 to 1.5 mW off at every value from 0.2 to 0.5 ns. The smallest of
those, 0.2 ns, was kept (``CTS_MAX_SLEW`` in ``compact/config.mk``, empty in
every other revision). The largest slew at a register is then 182 ps, the tree's
skew 180 ps (119 ps before), and the sequential power did not rise with the
slower edges (11.40 against 11.48 mW). Sign-off's ``clocks``,
``electrical`` and ``slack`` checks pass on it.

Layout faults of the first sign-off
-----------------------------------

``antenna``: ``scan_in[6]`` broke the Metal5 rule at its port buffer
(ratio 905.54, at most 200). Chain 6 starts in the middle of the die, so the
buffer sits 1,200 um from its pin on the west edge, and the port's net is
held against repair (``PORT_NETS_FIXED``, from the grade), so the antenna
repair after global routing passed over it. The routed repair now ends with
an antenna step that lets the held port nets go, puts a diode on each pin
that still breaks a rule and routes it (one diode here; no other revision
has a violation there, and their final DEFs are unchanged).

``drc``: ten ``pSD.k`` (minimum pSD area) at x = 1,616.40 um, y 181 to
200 um, next to the east stack's inner corner. Fill is not placed in the
placement's density blockages, and a one-site fill cell was left between
the 80 um stack-corner blockage and a strap column's. The finish stage now
removes the density blockages before fill in the derivative
(``FILL_SOFT_BLOCKAGES``), so fill covers the whole core.

Routing
-------

The route stage let its global routes through with 2, 2 and 1 gcell edges
over the derated capacity (at most four allowed). Spreading the cells
around the first two had made five, so the stage now accepts a count within
the limit before it spreads. Detailed routing ended with no violation.
