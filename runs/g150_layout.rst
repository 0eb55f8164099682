Speed grade 150 MHz: layout and closure
=======================================

The grade is the third revision's RTL laid out anew at 6.667 ns: synthesis
with ``grade150/func.sdc``, then the base's stages with the settings of
``grade150/config.mk`` (``make g150_final``, 8 threads). The floorplan is
the base's (two SRAM stacks at the ends with their channels, the logic in
the center column) with the second stepping's pin plan, and the clock
tree's SRAM branch leads the registers by 1.5 ns at the slow corner. The
figures below are the flow's own, from the scripts of commit 16668a1 on a
build of that commit. Sign-off's figures are in the verdict lines of the
grade's recording run on commit 3eca08d (``signoff_record.txt``) and of the
release 1.2 run (``signoff_release.txt``).

Synthesis and size
------------------

Synthesis at 6.667 ns gave 24,784 logic cells (531,430 um2), 1,822 buffers
and the same 7,251 registers and 305 clock gates as the third revision's
synthesis at 8.333 ns (24,646 logic cells, 530,354 um2), so the faster
period cost 0.6% of cells. Its estimate missed the clock by 0.02 ns on the
SRAM read, which synthesis times with ideal clocks and so without the SRAM
lead. After the clock tree, repair and fill, the block holds 35,608 cells
(733,194 um2 without fill), 53.25% of the core with the SRAMs, against the
third revision's 52.98%.

Clock tree
----------

The register tree took 8 buffers at its root to put the SRAMs 1.5 ns
ahead (``build/g150/flow/cts/sram_clock.rpt``)::

    SRAM branch as built
    slow: registers 1.695 ns, SRAMs 1.005 ns, advance 0.690 ns
    After repair
    slow: registers 2.501 ns, SRAMs 1.005 ns, advance 1.497 ns
    fast: registers 1.169 ns, SRAMs 0.517 ns, advance 0.652 ns

Repair after the tree added 698 setup cells and 283 hold cells, none of
them on a path into an SRAM.

Path classes by stage
---------------------

``make g150_classes`` reads each stage's database: placed (ideal clocks,
the placement's estimate), after the clock tree (estimate), routed before
repair (extracted) and final (extracted). Setup at the slow corner, hold
at the fast corner, in ns.

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - clock tree
     - routed
     - final
     - final hold
   * - SRAM read
     - -0.820
     - +0.424
     - +0.358
     - +0.358
     - +1.563
   * - into the SRAMs
     - +1.013
     - +0.175
     - +0.525
     - +0.525
     - +0.360
   * - increment and forward
     - +0.464
     - +1.316
     - +1.450
     - +1.450
     - +0.125
   * - stall to ``pix_ready``
     - +1.120
     - +0.883
     - +1.067
     - +1.067
     - +0.214
   * - table lookup
     - +2.549
     - +2.418
     - +2.416
     - +2.416
     - +0.287
   * - register read
     - -0.166
     - +0.477
     - +1.077
     - +1.077
     - +0.330
   * - reset release
     - +0.888
     - +0.932
     - +1.282
     - +1.286
     - +0.124
   * - wide-bus inputs
     - -0.164
     - -0.064
     - -0.026
     - +0.014
     - +0.128
   * - wide-bus outputs
     - +1.376
     - +1.173
     - +1.251
     - +1.228
     - +0.117
   * - returning bus in
     - -0.263
     - -0.291
     - +0.084
     - +0.084
     - +0.123
   * - returning bus out
     - +0.199
     - +0.330
     - +0.890
     - +0.889
     - +0.282
   * - all paths
     - -0.820
     - -0.291
     - -0.026
     - +0.014
     - +0.096

Against the 120 MHz layout read at 6.667 ns (run record "Speed grade
150 MHz: path classes of the 120 MHz layout"), each class that the plan
named is closed at its cause:

* SRAM read, -0.140 to +0.358: the larger lead.
* Into the SRAMs, +0.497 to +0.525 with 0.5 ns more lead: synthesis at
  the grade's period shortened the increment's cone.
* Register read, -0.636 to +1.077: the mux placed and sized whole.
* Wide-bus inputs, -0.827 to +0.014, and the returning bus, -0.823 to
  +0.084: synthesis put the accept last in both beat counts. The worst
  paths are now ``def_ready`` into the defect FIFO's count and
  ``dfr_valid`` into ``dfr_ready``, whose flop the placer leaves near the
  table and the FIFO at x = 1,120 um, about 1,400 um from the returning
  bus's pins; repair drives that wire with repeaters.

Placed timing after the clock tree, with scan, clock gates, derates and
uncertainty, was -0.261 ns (the flow's summary), 3.9% of the period, so
routing started. Global routing converged to no overflow in its extra
iterations, and setup on the global routes was +0.045 ns. Detailed routing
ended with no violation and no antenna fault. The repair stage on the
routed database (``flow/route_repair.tcl``) then ran one ECO round, which
added 184 cells and took the worst path from -0.026 to +0.014 ns with hold
at +0.096 ns at the fast corner.

The shift constraints (``make path_classes`` with ``grade150/shift.sdc``
on the final database) give setup +1.061 ns, from ``rst_n`` to a FIFO
flop's reset under the 6.4 ns bound, and hold +0.072 ns at the fast
corner, from ``scan_en`` to a scan flop's ``SCE``.

Placement trials
----------------

Three trials of the plan's floorplan items were judged after the clock
tree and dropped, each against the result above (-0.261 ns). The settings
are in ``flow/config.mk`` and off in every revision; each trial is the
command line below with its own ``FLOW_DIR``.

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - setup after the tree
     - what limited it
   * - every wide-bus port's buffer and flops fixed at the pin through
       the timing-driven placement
     - ``PORT_REGISTERS=1``
     - -0.470 ns
     - ``dfr_valid`` to ``dfr_ready`` (-0.491): with ``dfr_ready`` at its
       pin, the credit logic sits between it and the table, and the
       FIFO's output flops at their pins drive their internal loads
       over long wires (0.117 pF on ``out_data[3]``)
   * - the same for the data bits only
     - ``PORT_REGISTERS=1 PORT_REGISTER_PORTS='^(pix|dfo|dfr|def)_data'``
     - -0.274 ns
     - the same handshake (-0.286); no class gained
   * - the classifier and the table in a region along the south-east
       edge and the center's east
     - ``PLACE_REGION_CELLS='u_table.* u_classifier.*'``,
       ``PLACE_REGION_BOXES='1350 11.34 2571.36 356 1350 356 1880 560'``
     - -1.025 ns
     - ``dfr_valid`` to ``dfr_ready`` (-1.642) and ``def_ready`` (-1.239),
       with the table's 3,072 flops crowded into the region

Two narrower regions, for the classifier's handshake registers alone
(``dfr_ready``, ``in_flight``, ``beat_count``, ``last_accept`` and
``early_return``, with and without the defect FIFO, in the box 1,680 to
2,400 um by 11.34 to 200 um), gave -0.074 and -0.039 ns after the tree, a
gain on the returning bus. Both then overflowed in global routing, at the
east channel's mouth (two gcell edges) and at the west stack's inner
corner (one edge, left after two rounds of spreading), so neither reached
detailed routing. A third, in a lower band (1,700 to 2,300 um by 11.34 to
120 um, the same five registers), routed: the flow read +0.097 ns, but
sign-off's ``slack`` gave +0.094 ns, now on ``def_ready`` into a FIFO
entry's clock gate, and its ``electrical`` check failed, because
``reg_rst_n`` reached logic with no buffer between (the region's
placement moved the port's buffer). The grade keeps the timing-driven
placement without a region.

A setup margin for the routed ECO stage was tried as well: with the repair
loop changed to run while setup is under 0.15 ns, three rounds took the
flow's worst path from +0.014 to +0.097 ns (the second and third rounds
gained nothing), but sign-off's ``slack`` moved only from +0.138 to
+0.149 ns on the same ``dfr_valid`` path. The change of the loop was not
kept.

Not done
--------

The SRAM branch was not made faster to shorten the register tree; the
derate that it would save on a port path is about 0.03 ns. No RTL change
was needed, so the grade's RTL is the third revision's.
