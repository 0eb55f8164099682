Seamark-DHC integration notes
=============================

``seamark_dhc`` is one channel of the inspection chip's defect classifier, a
hard block of 2,581.44 x 1,443.96 um with eight SRAMs in two stacks along its
north side. The chip places two of them beside the stream hub, with their
south edges facing it. Every wide bus enters or leaves on the south edge, and
the register port and test pins are on the west edge. The block's LEF view
gives the exact outline and pin positions, and the interface document gives
the behaviour at every port.

Pins
----

South edge, west to east:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - group
     - pins
     - ports
   * - input pixels
     - 74
     - ``pix_valid``, ``pix_ready``, ``pix_data[71:0]``
   * - outgoing difference
     - 58
     - ``dfo_valid``, ``dfo_ready``, ``dfo_data[55:0]``
   * - core clock and reset
     - 2
     - ``clk``, ``rst_n``
   * - returning difference
     - 58
     - ``dfr_valid``, ``dfr_ready``, ``dfr_data[55:0]``
   * - defect
     - 34
     - ``def_valid``, ``def_ready``, ``def_data[31:0]``

The 226 pins are on Metal2, under the middle of the block between the two
SRAM stacks, at a pitch of about 5.3 um. Each bus starts with its valid and
ready pins at its west end, followed by its data in bit order from bit 0.
The east end of the south edge, about 670 um, has no pin in this revision
(see Planned ECO).

West edge, below the west stack: the register port (``reg_clk``,
``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``,
``reg_wdata[31:0]``, ``reg_rdata[31:0]``, ``reg_ack``) and the test pins
(``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``), 95 pins
on Metal3 over about 410 um, from the north in that order.

Timing at the boundary
----------------------

Budgets count from the mean arrival of the clock at the block's port
registers, not from the ``clk`` pin, and the block's Liberty view relates
them to the pin. The chip's own paths to and from the pins must fit in the delays below. Every
port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load, and every
data port has a flop directly behind it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (max)
     - left inside the block
   * - ``pix_*``, ``dfo_*``, ``dfr_*``, ``def_*``
     - ``clk``, 8.333 ns
     - 3.3 ns
     - 8.333 - 3.3 - 0.25 = 4.78 ns
   * - register port
     - ``reg_clk``, 25 ns
     - 11 ns
     - 25 - 11 - 0.25 = 13.75 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk`` or ``reg_clk`` in ``shift``, 40 ns
     - 10 ns
     - 29.75 ns

Minimum input and output delays are 0 ns. An input must therefore not change
before the clock reaches the block's port registers, and the chip may need no
hold time on an output beyond that same edge. The 0.25 ns is the setup
uncertainty, which the block carries on every clock.

Clocks and resets
-----------------

``clk`` is the hub's pixel clock, 120 MHz in functional operation and 25 MHz
in scan shift. ``reg_clk`` is 40 MHz and asynchronous to ``clk``. The chip
need not relate their phases, because every crossing inside the block goes
through a two-stage synchronizer or through data held by the register
handshake. Neither is divided or forwarded at the boundary.

Both resets are active low, may be asserted asynchronously and are released
through a synchronizer in their own domain. Either may be applied alone at
any time, with the effects that the interface document gives. Two rules
bind the chip:

* After scan test, both resets must be asserted together and ``rst_n``
  released no earlier than ``reg_rst_n``. Otherwise a request shifted into
  the register interface can be performed as a write to a random address.
* While ``test_mode`` is 1 the raw reset pins drive the flops directly, so
  the tester controls them during shift and capture.

After ``rst_n`` is released the block clears its SRAMs (256 ``clk`` cycles)
and keeps ``pix_ready`` low until software sets ``CTRL.enable``. The hub must
return each tile exactly as it left on ``dfo`` and must drop the tiles it
holds when the enable falls.

Power
-----

The supply pins are vertical TopMetal1 straps of ``VDD`` and ``VSS`` across
the whole height of the block. The chip feeds them from its own horizontal
TopMetal2 straps, with TopVia2 at the crossings. The block uses no TopMetal2,
which is left entirely to the chip. Signals inside the block stay on Metal1
to Metal5, and TopMetal1 carries only the block's straps.

The static IR-drop limit is 3% of the supply on each rail, 36 mV at the
typical corner's 1.20 V. The block's drop and the chip's feed add, so the
block is designed for about half of it, 18 mV from its pins to its cells.
That leaves 18 mV (1.5%) to the chip, from its supply to the block's
TopMetal1 straps. The block's IR check assumes feed points where the chip's
straps cross the block's straps, at the rows listed in the block's sign-off
configuration, so the chip's TopMetal2 straps must cross at those rows or
closer: four rows 360 um apart, at y = 180, 540, 900 and 1,260 um from the
die's south edge. The block draws 28.5 mW at the sustained workload (the
sign-off power check, typical corner), about 24 mA, and its own drop from
those points is 0.54 mV (0.045%).

Planned ECO
-----------

The hub's new floorplan for the second stepping, which still needs its
owner's approval, moves the returning difference bus. The block will take
that as a pin ECO on the routed database:

* The ``dfr_valid``, ``dfr_ready`` and ``dfr_data`` pins move to the east end of the
  south edge, past the defect bus, in reversed bit order (bit 0 in the east).
* Every wide bus's input and output delay rises to 4.2 ns, leaving
  8.333 - 4.2 - 0.25 = 3.88 ns inside the block.
* The clock tree, the SRAMs and every other pin stay as they are, and at
  most 1,500 standard cells are added, resized or moved.

The base revision already leaves room for this. The east quarter of the
south edge (about 670 um, under the east stack) carries no pin, and the
band of about 685 x 410 um under the east stack holds only spare room, for
the buffers that bring the bus back to the classifier at the south-east of
the center column. At three to five buffers for each of its 58 nets the
move needs about 170 to 290 cells, an estimate well inside the limit. The
ECO delivers its own LEF and timing views with the new pin order.

Hand-off views
--------------

The Makefile builds every view from the routed database, for the base and,
separately, for the ECO.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - full layout, merged with the kit's standard cells and SRAM layouts
   * - LEF
     - outline, pins with their layers, obstructions from Metal1 to
       TopMetal1, and the supply straps as pins
   * - Liberty
     - the block's timing at the slow (1.08 V, 125 C) and fast (1.32 V)
       corners, with port constraints against the mean port-register clock
   * - netlist
     - routed Verilog with the SRAMs as instances, for gate-level simulation
       and equivalence
   * - SPEF
     - parasitics of the routed block, maximum RC for the slow corner and
       minimum RC for the fast one
   * - SDC
     - the block's constraints for ``func`` and ``shift``

The kit's fast views differ in temperature. The standard cells are
characterized at -40 C and the SRAM at -55 C, and the fast corner pairs the
two.

``make final`` builds the GDS, the routed netlist and one SPEF (nominal
extraction) of the base; the SDC files are in ``constraints/``. The LEF and
Liberty views and the per-corner SPEF are not built yet.
