First metal stepping of the 150 MHz grade: REVISION from spares
=================================================================

``seamark_dhc_150_m1`` adds ``REVISION`` (0xFF, 0x0000_9601) to the grade
with spare cells and metal alone, by the scripted ECO of
``grade150/m1/`` on the grade's routed database (``make m1_final``,
4 threads). The figures are from a build of commit bcc3aa2; its clean
checkout gave the same rounds and the same final DEF and netlist byte for
byte.

Where the register went
-----------------------

The first plan put the code into the core's read mux, as an OR into the D
input of five ``u_reg_file.read_data`` flops with a decode of the held
address. Two builds of that plan were routed and met the router's check,
but the five nets that it cuts (the read mux's outputs into those flops)
run on Metal1 to Metal5 in the grade: ``_09700_``, for bit 0, goes from
about (737, 397) um to (329, 270) um, much of it on Metal5. Routing them
again changed Via3, Metal4, Via4 and Metal5 as well, 9 masks in all, and
the address bits' nets, routed again whole, did the same.

The register moved to the register interface's side, where the port's read
data register (``u_reg_if.reg_rdata``) takes the core's held read data in
and ORs the code in while the held address is 0xFF. Its input nets run on
Metal1 to Metal3 (bit 0 on Metal1 and Metal2), the decode and the OR terms
lie in ``reg_clk`` beside the hold flops, and the address bits, which only
gain a pin, keep their wires and get a tap to their driver. The first tap
went to each net's nearest old pin, and on one build two taps landed on
small input pins beside the old wire's via (cut shorts on Via1); the taps
now go to the driver's output pin.

Rounds
------

``grade150/m1/rounds.sh`` connects, routes with every other net held, and
runs the router's check on the spliced layout::

    round 1: 1 violations; spares left out next: spare_12_inv_1_1 spare_12_nand2_1_3 spare_12_nand2_1_4
    round 2: 2 violations; spares left out next: spare_12_mux2_1_9
    round 3: 0 violations; spares left out next: none

The violations of rounds 1 and 2 were metal spacing between a new wire and
a held one beside a spare's pins in ``spare_12``, the cluster at the read
data flops, where the grade's wires crowd the pins. Round 3 took the next
nearest spares; the distance is from the pair's or half's hold flops, the
midpoint between the hold flops and the port's read data flops for the
select, and the read data flop for an OR term. The second NAND2 pair went
to ``spare_05``, about 280 um away, since ``spare_12``'s were left out and
``spare_13`` has two:

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - from its target (um)
   * - address bits 0, 1
     - ``spare_13_nand2_1_3``
     - 24.4
   * - address bits 2, 3
     - ``spare_13_nand2_1_4``
     - 15.3
   * - address bits 4, 5
     - ``spare_05_nand2_1_4``
     - 294.0
   * - address bits 6, 7
     - ``spare_05_nand2_1_3``
     - 271.6
   * - low and high halves
     - ``spare_13_nor2_1_5``, ``spare_13_nor2_1_6``
     - 19.9, 15.3
   * - select (address 0xFF)
     - ``spare_13_and2_1_11``
     - 62.6
   * - ``reg_rdata[0]``
     - ``spare_12_or2_1_12``
     - 99.5
   * - ``reg_rdata[9]``
     - ``spare_13_or2_1_12``
     - 76.6
   * - ``reg_rdata[10]``
     - ``spare_12_nor2_1_6`` and ``spare_12_inv_1_2``
     - 11.6
   * - ``reg_rdata[12]``
     - ``spare_13_mux2_1_9`` with ``spare_13_free_tie``
     - 114.0
   * - ``reg_rdata[15]``
     - ``spare_05_or2_1_12``
     - 132.7

That is 14 spare cells (13 gates and one high tie) of the 513, from three
clusters. 29 nets were routed (the five cut read data nets, the new nets
and the ties that lost pins) and 8 taps added to the address bits' nets;
36,139 other nets were held. Cells added, removed, resized and moved
against the grade: 0 (``build/m1/finish/changes.rpt``).

Masks
-----

A per-net comparison of the stepping's DEF with the grade's finds changed
wiring on 37 nets, only on Metal1, Via1, Metal2, Via2 and Metal3. Sign-off's
``frozen`` check against the grade's final DEF passes with ``base_layers``,
``clock_tree``, ``ports``, ``pins``, ``outline`` and ``layers`` for Via3,
Metal4, Via4, Metal5, TopVia1 and TopMetal1 (11 of 11 items).

Timing and checks
-----------------

The flow's final timing equals the grade's (setup +0.270 ns at the slow
corner, hold +0.088 ns at the fast one), since the new paths are inside
``reg_clk``. The project's own checks pass: floorplan and scan targets,
every chain shifts, scan exit, four states, the paired proof of the final
netlist against the stepping's RTL (EQUIVALENT, the 13 used spares
compared as logic), and the spare check with the used spares listed (14
used). The stepping's bench, with the ``revision`` run, passes; the same
bench on the grade's RTL fails in nine runs on ``register ff reads
00000000, expected 00009601``.
