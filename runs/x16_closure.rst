Derivative with 512x16 memories: closure by path class and power
================================================================

The 512x16 derivative closed in its first full build at each die tried,
with no repair of its own beyond the flow's. The figures are from the
recording run, ``make x16_signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit b728631 (SIGNOFF PASS, 29 checks, 848 s at 12 cores),
whose final DEF and netlist are byte for byte those of the development
build of the same commit; the path classes are ``make x16_classes`` on that
build. An earlier recording run on commit 2dd3ce4, before
the ties were split, also passed (setup +1.683 ns, hold +0.106 ns,
24.11 mW).

Path classes
------------

Worst slack of each class at the slow corner (setup) and the fast corner
(hold), ns, by stage: placed with ideal clocks, after the clock tree,
routed before the routed repair, and final. The compact derivative's final
figures are from its run record ("Compact derivative: closure by path class
and power").

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 11 12 11

   * - class
     - placed
     - tree
     - routed
     - final
     - final hold
     - compact, final
     - its hold
   * - SRAM read to capture
     - +0.924
     - +1.804
     - +1.757
     - +1.757
     - +1.732
     - +1.190
     - +1.780
   * - SRAM inputs
     - +1.831
     - +1.845
     - +1.784
     - +1.784
     - +0.253
     - +1.349
     - +0.219
   * - increment-and-forward loop
     - +1.225
     - +2.577
     - +2.545
     - +2.545
     - +0.126
     - +1.995
     - +0.130
   * - ``pix_ready``
     - +2.617
     - +2.683
     - +2.733
     - +2.733
     - +0.265
     - +2.809
     - +0.222
   * - table lookup
     - +3.262
     - +3.316
     - +3.923
     - +3.923
     - +0.237
     - +3.559
     - +0.311
   * - register read (crossing, 8.0 ns bound)
     - +1.289
     - +2.102
     - +2.307
     - +2.307
     - +0.379
     - +1.803
     - +0.394
   * - reset release
     - +3.099
     - +2.123
     - +2.720
     - +2.720
     - +0.118
     - +1.878
     - +0.095
   * - crossings to ``reg_clk``
     - +5.916
     - +6.584
     - +6.694
     - +6.694
     - no check
     - +6.974
     - no check
   * - wide-bus inputs
     - +1.706
     - +1.815
     - +1.887
     - +1.887
     - +0.091
     - +1.840
     - +0.094
   * - wide-bus outputs
     - +2.880
     - +2.677
     - +2.908
     - +2.908
     - +0.134
     - +2.650
     - +0.146
   * - returning bus in
     - +2.454
     - +2.333
     - +2.546
     - +2.546
     - +0.092
     - +2.120
     - +0.095
   * - returning bus out
     - +2.337
     - +2.571
     - +2.901
     - +2.901
     - +0.222
     - +2.410
     - +0.361
   * - all paths
     - +0.924
     - +1.766
     - +1.757
     - +1.757
     - +0.089
     - +1.106
     - +0.089

At placement, with ideal clocks, the worst path is an SRAM read into its
bank's capture register, which the SRAM branch's lead then pays for; hold
at the SRAM inputs reads -0.067 ns there. After the tree the pass's
threshold search (``select_bright`` to ``sum_bright``) is the worst path,
and after routing an SRAM read again, at +1.757 ns. The SRAM read gains
0.57 ns on the compact derivative's, from the 0.2 ns faster access and the
shorter wires along the narrower macros' channels. The routed repair
changed nothing, so the routed and final columns are equal. The SRAM
branch leads the registers by 0.998 ns at the slow corner and 0.437 ns at
the fast corner (``cts/sram_clock.rpt``), and no hold cell went on a path
into the SRAMs.

Sign-off read setup +1.806 ns in ``func`` and +3.032 ns in ``shift`` at
the slow corner, and hold +0.094 ns at the fast corner in both modes and
+0.332 ns at the slow corner. The
hand-off's flat timing with the scaled slow parasitics is in the run record
"Hand-off views and their read-back".

Power
-----

Sign-off's figures on the sustained workload at the typical corner, mW:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19

   * - mW
     - compact derivative
     - 512x16 derivative
     - difference
   * - clock network
     - 5.593
     - 5.434
     - -0.159
   * - sequential
     - 11.402
     - 11.456
     - +0.054
   * - combinational
     - 2.976
     - 2.550
     - -0.426
   * - SRAMs
     - 8.253
     - 4.618
     - -3.635
   * - leakage
     - 0.012
     - 0.010
     - -0.002
   * - total
     - 28.224
     - 24.059
     - -4.165

The SRAMs account for the saving, at a little over half the 512x32's
energy per access, as their Liberty views give. The clock network and the
sequential power stay near the compact derivative's, since the flops and
the tree's slew aim are the same; the combinational power falls with the
shorter wires. The split ties added 7,385 cells that never switch, and the
total fell by 0.05 mW against the run before the split, whose tie tree is
gone. The margin to the 25.0 mW limit is 0.94 mW, and sign-off
notes that its activity comes from a run without cell delays, so glitch
power is not in the figure (design review, XR-11).

Drop
----

Static drop with the chip's feeds at three rows, y = 180, 540 and 900 um,
at every TopMetal1 strap: 1.77 mV on ``VDD`` (0.15%) and 1.16 mV on
``VSS`` (0.10%), against 3% (sign-off ``ir``). The flow runs no drop
analysis of its own; these are sign-off's figures.

Scan and spares
---------------

Every chain starts and ends within 257 um of its pins, counted around the
stacks, and the longest routed path from a scan pin to its chain's end is
261 um (``make scan_ports``), against 2,512 um in the compact derivative.
The routed lengths, in um, of each scan port's own net (pin to port
buffer) and of the whole path to the chain's end:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 16 12 12

   * - port
     - net
     - path
     - port
     - net
     - path
   * - ``scan_in[0]``
     - 52.3
     - 112.2
     - ``scan_out[0]``
     - 25.4
     - 126.8
   * - ``scan_in[1]``
     - 22.9
     - 138.0
     - ``scan_out[1]``
     - 44.5
     - 140.5
   * - ``scan_in[2]``
     - 32.6
     - 143.7
     - ``scan_out[2]``
     - 19.6
     - 147.7
   * - ``scan_in[3]``
     - 161.4
     - 211.8
     - ``scan_out[3]``
     - 81.4
     - 233.5
   * - ``scan_in[4]``
     - 170.4
     - 230.0
     - ``scan_out[4]``
     - 23.7
     - 248.3
   * - ``scan_in[5]``
     - 245.4
     - 260.6
     - ``scan_out[5]``
     - 32.5
     - 251.0
   * - ``scan_in[6]``
     - 132.5
     - 205.5
     - ``scan_out[6]``
     - 23.8
     - 200.4
   * - ``scan_in[7]``
     - 13.4
     - 25.5
     - ``scan_out[7]``
     - 14.6
     - 90.0

The core chains start and end on the register file's read-data flops,
which the register interface in the band under the west stack takes in;
chain 7 runs on ``reg_clk`` within that interface.
The first build at the 298-row die (on commit f85ea6e with most of the
flow changes of c46fffd, before its inverter trace) ended chain 1 on the
core reset synchronizer's first stage, which sign-off's ``crossings`` check
failed; its data input reached the tie through inverters that placement had
added, which the chain stitching's trace did not pass. The trace now passes
buffers, inverters and delay cells where chains are ordered by their pins
(the released revisions keep the buffers-only trace that decided their
chains), and the floorplan check, run on that
build's DEF, fails with "chain 1 ends on the synchronizer stage
u_core_reset.stage1". A later build put one chain's first flop in the west
stack's lower channel, 297 um from its pin in a straight line but 1,121 um
of routed wire around the stack; the chain ends are now picked, and
checked, by their distance through the channel's mouth, and the check
fails on that build's routed DEF with 1,061 um.

31 spare clusters, 589 cells (1.49% of the logic cells), none inside a
stack; the spare check's farthest reach is 608.9 um (XOR2), under the
grade's 850 um. Every constant input outside the spare clusters has a tie
of its own (7,377 ties, floorplan check ``constant inputs``).
