Fixes in the revisions that the chip takes
==========================================

Four faults were found in the RTL after release 1.7, each with a failing
case at the ports, and fixed in the four revisions that the chip takes:
``seamark_dhc_floor``, ``seamark_dhc_150_m1``, ``seamark_dhc_compact`` and
``seamark_dhc_x16_lp``. The specification gives the fixed design under
"Fixes in the revisions that the chip takes", and the design review the
faults (FX-1 to FX-4) and the review of the fixes (FX-5 to FX-9). This
record gives the runs.

Faults and their tests
----------------------

Each revision's bench has five new tests (``fixes_tb.patch``), written
from the documents. ``make fixes_bench_bad`` runs each of them alone on the
revision's RTL without the fixes (``build/<revision>/chain``) with the
fixed bench, and passes only if each fails there on its own check; all 20
failed, as they must. First lines on the RTL without the fixes:

.. code-block:: text

   pass_spread    STALLS[31:16] reads 2 after pass 0 of spread votes, expected at most 0   (3 in x16_lp)
   pass_flat      STALLS[31:16] reads 257 after pass 0 of flat tiles, one bin                (258 with two bins)
   output_stall   dfo_ready low once 4094 beats are accepted: returning tile 0 still waits
                  1510 cycles after the last beat
   reset_ack      read of ALLOW0 with rst_n low for 2.0 ns from 42.5 ns after the request
                  returned the reset value with reg_ack 43.00 ns after the release, before
                  an access after the reset can be acknowledged (68.00 ns)
   scan_assertions  dhc_threshold_pass.sv assertion (floor, m1, compact); dhc_vote_cache.sv (x16_lp)

Figures of the directed cases before and after, from the benches and a
harness of the same cases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - without the fixes
     - with the fixes
   * - one vote a beat, bank ``i mod 8``: hold cycles a tile
     - 2 (3 in x16_lp)
     - 0
   * - flat tile, one bin: hold cycles
     - 257 (x16_lp's cache absorbs it: 2)
     - 256 (x16_lp: 0)
   * - flat tile, two bins of one bank a beat
     - 258
     - 256, ``PASS_MAX`` 1,414
   * - ``dfo_ready`` low 3,000 cycles from beat 4,094: ``PASS_MAX``
     - 3,445, ``late_pass`` set
     - 368 to 378, clear
   * - longest pass over every bench run
     - 2,867 (the stream run's output stall)
     - 1,424 (x16_lp), 1,408 (the others)
   * - sustained workload, ``dfo_ready`` high: pixels per 1,000 cycles
     - 3,990 (3,991 x16_lp)
     - 3,994

The FIFO's assertion that no beat enters while it is full was seen to fail
on a copy of the compact derivative with room for three beats in flight
(``IN_FLIGHT`` 3): in the ``stream,pass_spread`` run it fired at the top's
line 214, and the scoreboard then found outgoing beat 5,712 wrong.

Review of the fixed design
--------------------------

The first design of the fixes (a FIFO of five entries with its flag at one
stored beat, and the handshake reset by a ``clk``-domain synchronizer of
``reg_rst_n`` that asserted at once) was reviewed before any layout. The
review ran a copy of the bench's workload with ``dfo_ready`` high in a
random 94% of cycles, a formal model of the input stage, difference unit
and FIFO, and a sweep of ``rst_n`` and ``reg_rst_n`` pulses of 2 to 60 ns
across reads and writes in 0.5 ns steps (6,720 cases).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - run
     - first design
     - final design
   * - workload, ``dfo_ready`` 94% random: pixels per 1,000 cycles
     - 3,180 (without the fixes 3,737)
     - 3,701
   * - FIFO model, ``dfo_ready`` 15 of 16 cycles: beats a cycle
     - 0.687
     - 0.922 (0.937 without the fixes)
   * - ``reset_core`` run, unchanged
     - fails by 2 edges
     - passes
   * - reset pulse sweep, read results other than 0x1234 or 0x10
     - 0
     - 0

The review's sweep counts accesses inside the design, so on the final
design it reports an access that a reset cancelled and the core performed
again after the reset as performed twice (605 cases, all with ``rst_n``
alone); at the ports each such read returns ``ALLOW0``'s reset value with an
acknowledge after the reset, as the interface document gives. The register
side's timing with the final design, from a harness of 2,000 accesses at
random phases (reads of ``ALLOW0``):

.. list-table::
   :header-rows: 1

   * - ``clk`` / ``reg_clk``
     - ``reg_ack`` after the first edge that samples ``reg_req``, without / with the fixes
     - next request taken after ``reg_ack`` fell, at most
   * - 120 MHz / 40 MHz
     - 3 / 4 to 5
     - 2
   * - 150 MHz / 40 MHz
     - 3 / 4
     - 2
   * - 120 MHz / 40.65 MHz
     - 3 to 4 / 4 to 5
     - 3

Layouts
-------

The third revision and the grade's stepping are laid out anew from
synthesis (``make floor_final``, ``make m1_final``), the compact derivative
and the power recovery revision again with their own settings. Each layout
takes one to two minutes on 8 threads. The third revision and the stepping
routed with no overflow. The compact derivative and the power recovery
revision did not: the fixes' 350 flops moved their placements, and their
global routes left one-track overflows at the stack corners and, new, in
the core margin beside the register port's pins on the west edge, where no
cell can go (compact, before, with a limit of 4):

.. code-block:: text

   [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.
   Error: route.tcl, 83 global route overflows in 26 gcell edges

The spreading that the route stage applies took the compact derivative
from 18 edges to 26. A trial that let every edge through (limit 30) routed
both in detail with no router violation, no DRC and no antenna violation
after repair, from 15 edges (compact) and 11 (power recovery). Their limits
are now 15 and 11 (``compact/config.mk``, ``x16/lp/config.mk``), against 4
and 6 before; every other revision still lets none through. No placement
change was tried against these edges.

.. list-table::
   :header-rows: 1

   * - revision
     - cells placed / synthesized (logic)
     - utilization
     - edges let through
     - final setup, slow (func / shift)
     - hold, fast
   * - ``seamark_dhc_floor``
     - 36,683 / 27,362 (25,430)
     - 54.10%
     - 0
     - +1.543 / +2.061
     - +0.082
   * - ``seamark_dhc_150_m1``
     - 37,384 / 27,496 (25,660)
     - 54.30%
     - 0
     - +0.297 / +1.510
     - +0.088
   * - ``seamark_dhc_compact``
     - 38,018 / 27,585 (25,558)
     - 68.24%
     - 15
     - +1.433 / +1.159
     - +0.065
   * - ``seamark_dhc_x16_lp``
     - 46,781 / 31,699 (29,561)
     - 72.32%
     - 11
     - +1.624 / +2.408
     - +0.068

The stepping's thinnest item is the recovery of the bank resets in shift
mode from the raw ``rst_n`` (+0.120 ns, where the grade's layout had
+0.854 ns); its worst functional path is ``pix_valid`` into the skid
register's clock gate (+0.297 ns).

Sign-off
--------

Recording runs (``signoff run ... --record``) on the working tree of the
fixes, before their commit:

.. code-block:: text

   SIGNOFF PASS seamark_dhc_floor: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS seamark_dhc_150_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS seamark_dhc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS seamark_dhc_x16_lp: 30 passed; not applicable: rebuilt, levels, faults, record

``make -k -j4 floor_signoff m1_signoff compact_signoff x16lp_signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=2`` on a clean checkout of 05b5628
then built the four revisions (with the base, second stepping, grade and
512x16 revisions that they need) and ran their own checks and sign-off with
the release bars, in 100 minutes beside a CI run:

.. code-block:: text

   SIGNOFF PASS seamark_dhc_floor: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS seamark_dhc_150_m1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS seamark_dhc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seamark_dhc_x16_lp: 31 passed; not applicable: rebuilt, levels, faults

Each run's record check held its 19 (21) figures to the recording run's,
and the four final DEFs and netlists are byte for byte the recording runs';
their GDS files differ only in the time stamps of their library and
structure records. CI (``.ci/run``) passed 65 of 65 steps in 1,375 s on
another clean clone of 05b5628 with an empty ``HOME``.

Their main figures against release 1.7's:

.. list-table::
   :header-rows: 1

   * - revision
     - setup, slow (ns)
     - hold, fast (ns)
     - sign-off power (mW)
     - counted power (mW)
     - drop (mV)
     - mutants, branches
   * - ``seamark_dhc_floor``
     - +0.543 to +1.543
     - +0.075 to +0.082
     - 28.9 to 29.72
     - 45.06 to 45.87
     - 1.94 to 1.20
     - 96.7% / 90%, 99.4% to 99.7%
   * - ``seamark_dhc_150_m1``
     - +0.354 to +0.120
     - +0.095 to +0.088
     - 36.5 to 37.79
     - 56.62 to 57.88
     - 1.18 to 1.24
     - 96.7% / 85%, 99.4% to 99.7%
   * - ``seamark_dhc_compact``
     - +0.881 to +1.159
     - +0.059 to +0.065
     - 28.22 to 28.85 (limit 29.0)
     - 44.40 to 44.99 (limit 29.0, open)
     - 0.94 to 1.63
     - 96.7% / 85% to 80%, 99.4% to 99.7%
   * - ``seamark_dhc_x16_lp``
     - +1.216 to +1.624
     - +0.076 to +0.068
     - 18.51 to 19.04
     - 22.20 to 22.72 (limit 25.0)
     - 1.64 to 1.65
     - 100% / 90% to 85%, 99.3% to 99.6%

The counted power of the third revision, the stepping and the compact
derivative comes from ``make counted_seamark_dhc_floor``, ``..._150_m1`` and
``..._compact`` on these layouts (SRAMs counted 24.33 mW at 120 MHz and
30.16 mW at 150 MHz), and the power recovery revision's from its sign-off's
``power_counted_mw`` with the bench's ``FIGURE sram_mw`` of 4.19 mW. Its
own checks gave 19.44 mW on the workload with SRAMs counted (drop 2.15 mV),
19.62 mW in the memory test at the check's reading of the cells (18.06 mW
own, drop 1.82 mV), and 45 of 45 fault runs.

Not checked
-----------

* No placement change was tried against the let-through edges.
* The reset windows at a flop's setup and hold were not simulated with
  timing; zero-delay simulation cannot show them.
* The review's order proof of the FIFO ran to 22 cycles; the unbounded proof
  did not finish.
* Throughput under ``dfo_ready`` backpressure is not a standing check.
