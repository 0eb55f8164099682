Hold at the fast corner
=======================

Hold is the thinnest margin of the block, so the worst endpoints at the fast
corner (1.32 V, -40 C, minimum RC) are recorded here before the second
stepping reroutes port nets under a frozen clock tree. The figures are the
sign-off timing reports of the base (``func`` and ``shift`` give the same
list), on the layout of commit 6d63689's flow.

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start
     - end
     - what limits it
   * - +0.074
     - ``scan_in[0]``
     - ``u_input.skid_data[3]`` (scan input)
     - input delay 0 at the budget's reference register (clock 0.753 ns),
       capture clock 0.855 ns, 0.134 ns of data path
   * - +0.094
     - ``scan_in[1]``
     - ``u_table...shadow_dark[2]`` (scan input)
     - the same kind, one chain further
   * - +0.097
     - ``u_table...shadow_bright[4]``
     - ``u_table...result_dark[7]`` (scan input)
     - a scan link between two gated branches whose clocks differ by 0.15 ns
   * - +0.099
     - ``u_table...shadow_bright[1]``
     - ``u_table...row_bright[1]`` (scan input)
     - the same
   * - +0.100
     - ``u_reg_file.ack``
     - ``u_reg_file...edge_byte[1]``
     - a configuration word's gated clock, 0.2 ns after the acknowledge's
   * - +0.105
     - ``reg_wdata[13]``
     - ``u_reg_if.hold_wdata[13]``
     - register port input, input delay 0

Every one of them is a scan link or an input at the west edge, with the
hold repair's margin (0.1 ns on global routes, 0.05 ns on extracted wires)
as its floor: the repair stops once a path passes it. None lies on a wide
bus. The wide buses' inputs have hold cells from the base's repair
(``sg13g2_dlygate4sd3_1`` on the returning data bits), and the moved bus
only gains wire and repeaters, which delay its data further. So the ECO does
not put hold at risk, and the design was not changed for it. The ECO's own
figures are in the second stepping's table of the release record
(``releases.rst``).
