Trial placement on the planned floorplan
========================================

The first placement of the full RTL (commit e0cb4d5, ``make place``, 8
threads) used the plan's outline: a core of 2,669.76 x 1,481.76 um (1.80:1),
two SRAM stacks of four (R0, MX, R0, MX from the north) with 90.72 um
channels, the wide buses on the south edge in bus order with the east
quarter free, and the register and test pins on the west edge. Scan flops
were swapped in after the floorplan and stitched after global placement,
so the timing below includes them, the 305 clock gates, 5% derates and
0.25 ns setup uncertainty. Parasitics are placement estimates, and the
clocks are still ideal.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner
     - +0.855 ns
   * - setup TNS, slow corner
     - 0
   * - hold WNS, both corners
     - -0.243 ns (TNS -2.363 ns)
   * - utilization (cells and SRAMs over the core)
     - 47.9%
   * - scan chains
     - 7 on ``clk`` of 1,020 or 1,021 flops, 1 on ``reg_clk`` of 79
   * - run time
     - synthesis 5 s, floorplan, grid and placement 10 s

The worst setup paths are the SRAM reads, from ``A_DOUT`` into each bank's
capture register (+0.86 ns), as planned. The next group starts at +2.41 ns
(register file reads). No path needs an RTL change at this stage.

::

    u_histogram.g_bank[0].u_bank.u_sram.u_macro/A_DOUT[13]  ->  u_histogram.g_bank[0].u_bank.read_data[13]   0.86
    u_reg_if.hold_addr[4]  ->  u_reg_file.read_data[3]                                                 2.41

The hold misses are all SRAM inputs (``B_DIN`` and ``B_ADDR`` from each
bank's increment and write registers, up to -0.10 ns at the fast corner).
They are the input hold that the early SRAM clock branch and delay cells in
the channels are planned to cover once the clock tree is built.

Utilization is 47.9% against the 53% target, which is measured on the routed
design. The clock tree and repairs are expected to add 15 to 20% to the cell
area, which gives about 50 to 51%, so the outline will be set again at RTL
freeze from the first routed area. The miss is listed in ``signoff/pending``.

Two changes came out of this run. The equivalence proof of the placed
netlist against the RTL left the difference bins undecided while each bin
was a compare of 31 edges and its count in one cone, so the difference unit
now registers the compares in its first stage (124 more flip-flops). The
read schedule of the threshold pass kept three always-zero accumulator bits
that synthesis dropped, which broke the register pairing; it now counts in
eighths of a word. After both, the placed netlist is proved equal to the
RTL (scan held off) and the figures above are from that netlist.

Not looked at yet: routing congestion, the clock tree, the register
interface's place (it is not pinned to the south-west corner, and the placer
put it near the west pins only in part).
