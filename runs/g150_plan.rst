Speed grade 150 MHz: path classes of the 120 MHz layout
=========================================================

The plan of the specification's "Speed grade 150 MHz" section takes its
budgets from the third revision's routed database at 120 MHz, built by
``make floor_final`` on a clean checkout of commit de394f9 (the head after
release 1.1; the database is the one release 1.1 signed off). ``make
path_classes`` (``flow/path_classes.tcl``) read it with its extracted
parasitics twice: against its own constraints (``eco/func.sdc``, clk at
8.333 ns) and against the grade's (``grade150/func.sdc``, clk at 6.667 ns,
crossings and the reset bound at 6.4 ns, the same 4.2 ns budgets). The
layout and its clock tree are unchanged between the two readings; only the
constraints differ. These are the flow's own timer and parasitics, not
sign-off's.

Each class is the worst path that its selection finds: setup at the slow
corner, hold at the fast corner, in ns.

.. list-table::
   :header-rows: 1

   * - class
     - selection
     - setup, 8.333 ns
     - setup, 6.667 ns
     - hold
     - worst path at 6.667 ns
   * - SRAM read
     - from the SRAMs
     - +1.526
     - -0.140
     - +1.791
     - ``g_bank[2]`` ``A_DOUT[13]`` to ``read_data[13]``: 6.912 ns of
       access with the derate, 0.676 ns of local SRAM lead at that flop
   * - into the SRAMs
     - to the SRAMs
     - +2.163
     - +0.497
     - +0.160
     - ``g_bank[2]`` ``forward_loop`` to ``B_DIN[1]``: 26 gates of the
       forward mux, the 14-bit increment with saturation and the write mux
   * - increment and forward
     - bank register to bank register
     - +2.127
     - +0.461
     - +0.119
     - ``forward_loop`` to ``loop_value[1]``, the same cone
   * - stall to ``pix_ready``
     - to the ``pix_ready`` pin
     - +2.911
     - +1.245
     - +0.185
     - the ``pix_ready`` flop to its pin
   * - table lookup
     - table rows to classifier registers
     - +3.462
     - +1.796
     - +0.305
     - ``row_dark`` of segment 1, gray bin 11, to ``lookup_dark[1]``
   * - register read
     - to ``read_data``
     - +0.964
     - -0.636
     - +0.410
     - ``hold_addr[5]`` to ``read_data[4]`` (crossing, 6.4 ns bound): the
       read mux's last gates are the third revision's patch cells, placed
       beside the FLOOR registers, with a 1.2 ns slew on a
       ``sg13g2_a221oi_1``
   * - reset release
     - from the reset synchronizers
     - +2.810
     - +1.144
     - +0.114
     - ``u_core_reset.stage2`` to a bank flop's ``RESET_B`` (recovery)
   * - crossings to ``clk``
     - from ``reg_clk`` to ``clk``
     - +0.964
     - -0.636
     - no hold check
     - the register read above
   * - crossings to ``reg_clk``
     - from ``clk`` to ``reg_clk``
     - +7.094
     - +5.494
     - no hold check
     - ``u_reg_file.ack`` to the acknowledge synchronizer
   * - wide-bus inputs
     - from ``pix_*``, ``dfo_ready``, ``def_ready``
     - +0.839
     - -0.827
     - +0.086
     - ``pix_valid`` to ``u_input.beat_count[11]``: the 12-bit count's
       carry chain, synthesized at 8.333 ns, lies behind the accept
   * - wide-bus outputs
     - to ``pix_ready``, ``dfo_*``, ``def_*``
     - +3.007
     - +1.341
     - +0.113
     - ``u_out.out_valid`` to ``dfo_valid``
   * - returning bus in
     - from ``dfr_valid``, ``dfr_data``
     - +0.843
     - -0.823
     - +0.163
     - ``dfr_valid`` to ``u_classifier.beat_count[11]``, the same
       structure as ``pix_valid``'s
   * - returning bus out
     - to ``dfr_ready``
     - +2.695
     - +1.029
     - +0.278
     - the ``dfr_ready`` flop to its pin at the east end
   * - all paths
     -
     - +0.839
     - -0.827
     - +0.056
     - ``pix_valid`` to ``beat_count[11]``

Command lines, on the clean checkout's build::

    make path_classes CLASS_DB=build/floor/final/seamark_dhc_floor.odb \
      CLASS_SPEF=build/floor/final/seamark_dhc_floor.spef \
      CLASS_SDC=eco/func.sdc CLASS_DIR=build/classes/floor120
    make path_classes CLASS_DB=build/floor/final/seamark_dhc_floor.odb \
      CLASS_SPEF=build/floor/final/seamark_dhc_floor.spef \
      CLASS_SDC=grade150/func.sdc CLASS_DIR=build/classes/floor150

The full worst path of each class is in ``path_classes_detail.rpt`` beside
each table; it is not committed.
