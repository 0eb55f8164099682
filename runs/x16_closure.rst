Derivative with 512x16 memories: closure by path class and power
================================================================

The 512x16 derivative closed in its first full build at the chosen die,
with no repair of its own beyond the flow's. The figures are from the
recording run, ``make x16_signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 2dd3ce4, whose final DEF and netlist are byte for byte
those of the development build of the same commit; the path classes are
``make x16_classes`` on that build.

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
     - +1.052
     - +1.831
     - +1.817
     - +1.817
     - +1.727
     - +1.190
     - +1.780
   * - SRAM inputs
     - +1.839
     - +1.631
     - +1.882
     - +1.882
     - +0.221
     - +1.349
     - +0.219
   * - increment-and-forward loop
     - +1.527
     - +2.250
     - +2.421
     - +2.421
     - +0.135
     - +1.995
     - +0.130
   * - ``pix_ready``
     - +2.648
     - +2.607
     - +2.872
     - +2.872
     - +0.181
     - +2.809
     - +0.222
   * - table lookup
     - +3.667
     - +3.906
     - +3.976
     - +3.976
     - +0.299
     - +3.559
     - +0.311
   * - register read (crossing, 8.0 ns bound)
     - +1.996
     - +2.050
     - +2.607
     - +2.607
     - +0.302
     - +1.803
     - +0.394
   * - reset release
     - +2.368
     - +1.950
     - +2.709
     - +2.709
     - +0.087
     - +1.878
     - +0.095
   * - crossings to ``reg_clk``
     - +6.352
     - +6.693
     - +6.797
     - +6.797
     - no check
     - +6.974
     - no check
   * - wide-bus inputs
     - +1.926
     - +1.448
     - +1.796
     - +1.796
     - +0.095
     - +1.840
     - +0.094
   * - wide-bus outputs
     - +3.007
     - +2.723
     - +2.915
     - +2.915
     - +0.109
     - +2.650
     - +0.146
   * - returning bus in
     - +2.345
     - +2.121
     - +2.463
     - +2.463
     - +0.124
     - +2.120
     - +0.095
   * - returning bus out
     - +2.072
     - +1.869
     - +2.377
     - +2.377
     - +0.354
     - +2.410
     - +0.361
   * - all paths
     - +0.455
     - +1.448
     - +1.673
     - +1.673
     - +0.087
     - +1.106
     - +0.089

At placement the worst path is the classifier's lookup index into its
lookup registers (``index_cell`` to ``lookup_dark``), as in the compact
derivative, before repair buffers its fanout; hold at the SRAM inputs reads
-0.104 ns there with ideal clocks. After the tree the wide-bus input
``pix_valid`` into the input stage's clock gate is the worst path, and
after routing the register file's edge words into the pass's last step.
The SRAM read gains 0.63 ns on the compact derivative's, from the 0.2 ns
faster access and the shorter wires along the narrower macros' channels. The routed
repair changed nothing, so the routed and final columns are equal. The
SRAM branch leads the registers by 1.037 ns at the slow corner and
0.434 ns at the fast corner (``cts/sram_clock.rpt``), and no hold cell went
on a path into the SRAMs.

Sign-off read setup +1.683 ns in ``func`` and +1.929 ns in
``shift`` at the slow corner, and hold +0.106 (both modes; +0.351 at the slow corner) ns at the fast corner. The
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
     - 5.385
     - -0.208
   * - sequential
     - 11.402
     - 11.466
     - +0.064
   * - combinational
     - 2.976
     - 2.638
     - -0.338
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
     - 24.108
     - -4.116

The SRAMs account for the saving, at a little over half the 512x32's
energy per access, as their Liberty views give. The clock network and the
sequential power stay near the compact derivative's, since the flops and
the tree's slew aim are the same; the combinational power falls with the
shorter wires. The margin to the 25.0 mW limit is 0.89 mW, and sign-off
notes that its activity comes from a run without cell delays, so glitch
power is not in the figure (design review, XR-11).

Drop
----

Static drop with the chip's feeds at three rows, y = 180, 540 and 900 um,
at every TopMetal1 strap: 1.81 mV on ``VDD`` (0.15%) and 1.24 mV on
``VSS`` (0.10%), against 3% (sign-off ``ir``). The flow runs no drop
analysis of its own; these are sign-off's figures.

Scan and spares
---------------

Every chain starts and ends within 287 um of its pins, counted around the
stacks, and the longest routed path from a scan pin to its chain's end is
448 um (``make scan_ports``), against 2,512 um in the compact derivative.
The first build at the 298-row die (commit f85ea6e) ended chain 1 on the
core reset synchronizer's first stage, which sign-off's ``crossings`` check
failed; its data input reached the tie through inverters that placement had
added, which the chain stitching's trace did not pass. The trace now passes
buffers, inverters and delay cells, and the floorplan check, run on that
build's DEF, fails with "chain 1 ends on the synchronizer stage
u_core_reset.stage1". A later build put one chain's first flop in the west
stack's lower channel, 297 um from its pin in a straight line but 1,121 um
of routed wire around the stack; the chain ends are now picked, and
checked, by their distance through the channel's mouth, and the check
fails on that build's routed DEF with 1,061 um.

27 spare clusters, 513 cells, none inside a stack; the spare check's
farthest reach is 549.8 um (XOR2), under the grade's 850 um.
