Power recovery revision: floorplan and closure
==============================================

The power recovery revision (``seamark_dhc_x16_lp``) is laid out anew from
synthesis in the 512x16 derivative's die, with the memory test revision's
settings and the derivative's SRAM places. Synthesis gives 30,324 cells
(28,279 logic, 8,381 registers, 424 clock gates) against the memory test
revision's 28,407 (26,314, 7,781, 311). The builds below are development
builds of the working tree at commit 291f822 with the settings named, each
from synthesis with the flow's fixed seeds and eight threads; build 6 is
the setting committed in f3d4729. The revision's sign-off figures are those
of its recording run.

Builds
------

Overflow is the global router's count on its first routes, then the gcell
edges left after the router's iterations and the flow's two rounds of
spreading. The memory test revision's own first routes were 4,251 tracks
over, and its iterations ended clean.

.. list-table::
   :header-rows: 1
   :widths: 6 44 16 34

   * - build
     - design and settings
     - first routes
     - result
   * - 1
     - the memory test revision's settings, the banks' logic free
     - 1,417
     - 7 edges (8 tracks) at x 1,440 to 1,562 um, y 389 to 396 um, the
       lower east channel's mouth, on Metal2: banks 6 and 7's read data,
       the table's segment 3 rows and the test's channel unit 3
   * - 2
     - each bank's two entries held inside its channel, between the two
       SRAMs' pin rows, in rows 120 um wide
     - 2,140
     - 546 edges, in all four channels and their mouths
   * - 3
     - the entries held in the core at each channel's mouth, beside the
       test's channel unit, at the channel's height
     - 1,980
     - 6 edges, one track each: the lower east mouth's upper corner (3),
       the upper east mouth's lower corner (1) and beside two entry blocks
   * - 4
     - as 3, with cells within 40 um of every SRAM corner that faces a
       channel held to half density
     - not kept
     - 6 edges, now just inside the west upper channel (4) and in the
       west pin strip (2, the register port's read data)
   * - 5a, 5b
     - as 4 (5a) or 3 (5b), with the placer's routability target at 0.6
       instead of 0.7
     - not kept
     - 9 edges (5a), 6 edges (5b)
   * - 6
     - as 3, with detailed routing let through at six edges
       (``ROUTE_OVERFLOW_LIMIT``)
     - 1,980
     - routed with no violation and no antenna fault

In build 1 the placer pulled each bank's increment, cache and write-back
logic about 300 um up into the core, toward the transport registers and the
pass: bank 6's increment registers sat at (1,122, 747) um, against
(1,177, 457) um in the memory test revision, while its capture registers
stayed at the SRAM's pins in the channel. Every bank's read data then
climbed out of its channel's mouth, and on the east stack's lower mouth
they met the table's rows on the same Metal2 edges. Holding the entries at
the channel's height keeps the bank's logic near its channel (build 3), and
the residue became single tracks spread over three places. Holding them
inside the channels (build 2) put the increment and forward logic there
too, which the channels cannot carry. Builds 4 and 5 moved the residue
around without removing it; build 4 repeats the memory test revision's
build 2, with the same result.

Detailed routing starts from build 3's placement with six single-track
edges, against the limit of none, and closes them with no violation. The
let-through is the revision's own setting and is listed as open in the
README.

Timing by path class
--------------------

``make x16lp_classes`` on build 6 (final, routed and extracted), slow
setup and fast hold, ns:

.. code-block:: text

   class                 setup_ns   hold_ns hold_slow
   sram_read                1.881     1.668     4.870
   sram_inputs              1.440     0.216     0.551
   bank_loop                1.399     0.119     0.393
   table_lookup             3.597     0.237     0.660
   bus_inputs               1.341     0.135     0.441
   bus_outputs              2.404     0.149     0.411
   test_sram_inputs         2.242     0.347     0.858
   test_read_compare        2.997     0.327     0.867
   all                      1.341     0.097     0.325

The SRAM input class, which now carries the hit compare into ``A_MEN``,
keeps +1.44 ns (memory test revision +1.851 ns), and the bank's loop
through the entries +1.40 ns. Sign-off's ``slack`` check on the same
layout read +1.216 ns setup and +0.076 ns hold, and its ``frozen`` check
held ports, pins, pin order and outline to the derivative's routed layout.

The register trees keep the 0.2 ns slew aim. The fast-corner hold margin
(+0.076 ns at sign-off) leaves no room to slow the leaves, and the power
goal is met without it (run record "Power recovery revision: power").
