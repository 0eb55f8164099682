Early clock branch for the SRAMs
================================

The SRAMs need their clock about 1 ns ahead of the registers at the slow
corner (0.45 ns at the fast corner). Their input hold is 0.67 to 1.07 ns at
the slow corner, and the early edge also buys margin on the 6.45 to 6.71 ns
read. With the SRAM clock pins left on ``clk``, the tree builder balanced them
against the registers. On the placement of the final outline (8 threads,
``flow/cts.tcl`` without its SRAM steps) it gave:

::

    STOCK slow registers 1.551 SRAMs 1.517
    STOCK fast registers 0.747 SRAMs 0.739
    u_histogram.g_bank[5].u_bank.increment_vote$_DFF_PP0_/Q -> u_macro/B_DIN[0]   -0.37
    worst slack min -1.43, tns min -329.65

That is an advance of 0.03 ns. The SRAM inputs then miss hold by up to 0.37 ns
at the slow corner before any repair, and the hold TNS of the design is
-329.65 ns, far beyond what about 500 delay cells can mend.

The clock tree stage now takes the 16 SRAM clock pins (``A_CLK`` and ``B_CLK``
of each bank) off ``clk`` before the register tree is built. Once the register
tree stands, a buffer beside the ``clk`` pin starts a branch of its own, and
``clock_tree_synthesis -clk_nets`` balances it with one leaf for the four clock
pins of each channel. The far channels lie over 2 mm of wire from the pin, so
this branch reaches the SRAMs at about 0.95 ns, only 0.6 ns ahead of the
registers. The stage therefore puts ``sg13g2_buf_8`` cells at the root of the
register tree, one at a time, until the advance at the slow corner is within
0.05 ns of ``SRAM_CLOCK_ADVANCE`` (1.0 ns). Port budgets count from the mean
register arrival, so the later register tree costs the ports nothing.

.. list-table:: Mean clock arrival (midpoint of early and late) after the tree
   :header-rows: 1

   * - run
     - root buffers
     - registers, slow
     - SRAMs, slow
     - advance, slow
     - advance, fast
   * - stock tree, SRAMs on ``clk``
     - 0
     - 1.551 ns
     - 1.517 ns
     - 0.03 ns
     - 0.01 ns
   * - own branch only (trial placement)
     - 0
     - 1.553 ns
     - 0.949 ns
     - 0.60 ns
     - 0.24 ns
   * - first pass, planned outline
     - 3
     - 1.970 ns
     - 0.945 ns
     - 1.03 ns
     - 0.41 ns
   * - second pass, 53% outline
     - 5
     - 1.954 ns
     - 0.963 ns
     - 0.99 ns
     - 0.40 ns

With the branch, hold repair at both corners (margin 0.1 ns) added no cell on
any path into an SRAM, so none of the budget of 500 is used. The routed and
extracted design keeps 0.40 ns of hold slack on the SRAM inputs at the slow
corner and 0.16 ns at the fast one (``B_DIN[13]`` of bank 1 in both), and
setup into the SRAMs keeps 2.08 ns. The hold cells that were added (191 in
the first pass, 330 in the second, mostly ``sg13g2_buf_1``) sit on scan paths
into ``SCD`` pins and on input ports.

The register tree has 1,261 buffers for 7,144 sinks (``clk``, leaves of 8 at
most) and a skew of 126 ps by the tree builder's own figure. ``reg_clk`` got a
tree of 23 buffers for its 79 registers, and the ``scan_en`` tree built at
placement has 1,302 buffers and inverters with a largest fanout of 8. Sign-off
passed ``clocks`` on both routed passes, port skew included (16 of 16 items).

Not checked: the advance rests on the SRAM's slow and fast Liberty views and
the flow's own extraction; it was not measured against a typical corner.
