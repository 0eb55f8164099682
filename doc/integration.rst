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

South edge, west to east, in the base revision:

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
SRAM stacks, from x = 740.64 to 1,839.84 um, at a pitch of 4.80 um within a
group and 9.60 um between groups. Each bus starts with its valid and ready
pins at its west end, followed by its data in bit order from bit 0. The
south edge east of the defect bus, 742 um, has no pin in the base.

In the second stepping the returning difference bus moves to the east end
of the south edge, mirrored: from x = 2,292.96 um, ``dfr_data[55]`` down to
``dfr_data[0]``, then ``dfr_ready`` and ``dfr_valid`` at x = 2,566.56 um,
with the same layer, size and pitch. Every other pin stays where it is, so
the defect bus now ends the middle group and a gap of 274 um is left where
the returning bus was.

West edge, below the west stack, in every revision: the register port
(``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``,
``reg_wdata[31:0]``, ``reg_rdata[31:0]``, ``reg_ack``) and the test pins
(``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``), 95 pins
on Metal3 from y = 352.80 um down to 33.60 um, from the north in that order.

The tables ``runs/pins_seamark_dhc.rst``, ``runs/pins_seamark_dhc_eco.rst``
and ``runs/pins_seamark_dhc_floor.rst`` give every pin of each revision with
its edge, order, position and layer.
They are generated from the routed DEF by ``scripts/pin_table.py``.

Timing at the boundary
----------------------

Budgets count from the mean arrival of the clock at the block's registers,
not from the ``clk`` pin. The chip's own paths to and from the pins must fit
in the delays below. Every port is timed with an ``sg13g2_buf_4`` driver
and a 20 fF load, and every data port has a flop directly behind it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (max), base
     - second stepping
   * - ``pix_*``, ``dfo_*``, ``dfr_*``, ``def_*``
     - ``clk``, 8.333 ns
     - 3.3 ns, leaving 4.78 ns inside the block
     - 4.2 ns, leaving 3.88 ns
   * - register port
     - ``reg_clk``, 25 ns
     - 11 ns, leaving 13.75 ns
     - unchanged
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk`` or ``reg_clk`` in ``shift``, 40 ns
     - 10 ns, leaving 29.75 ns
     - unchanged

Minimum input and output delays are 0 ns. An input must therefore not change
before the clock reaches the block's registers, and the chip may need no
hold time on an output beyond that same edge. The 0.25 ns left out above is
the setup uncertainty, which the block carries on every clock.

The mean arrival L at the registers, from the ``clk`` pin, is 1.88, 1.19 and
0.79 ns at the slow, typical and fast corners, and that of ``reg_clk`` 0.80,
0.51 and 0.34 ns (sign-off of the base; the second stepping keeps the clock
tree, so its L is the same). At the pins the budgets therefore move by L: an
input may arrive 3.3 ns (4.2 ns in the second stepping) plus L after the
edge at ``clk`` and must hold until L after it, and an output is due 3.3 ns
(4.2 ns) minus L before the next edge at the pin.

The Liberty view relates this to the pins. Every arc starts at a pin and
includes the block's clock tree, so the chip's timer propagates its own
clock to the block's ``clk`` pin and adds no latency for the block. The
chip's tree should treat ``clk`` as a sink with about L of insertion delay,
so that the registers that face the block are clocked with the block's
registers. The model's clock-tree paths give the range of the block's clock
arrivals, 0.75 to 1.88 ns at the slow corner. The model's setup and hold
arcs already carry the block's 5% derates and its clock-to-output arcs do
not, so the chip derates cell delays as usual but not the block's check
arcs, and applies its own uncertainty. ``rst_n`` and ``reg_rst_n`` have no
arc for their assertion, which is asynchronous and bounded inside the
block. The inputs load up to 0.053 pF, and ``scan_in`` up to 0.15 pF (slow
model of the base).

Clocks and resets
-----------------

``clk`` is the hub's pixel clock, 120 MHz in functional operation and 25 MHz
in scan shift. ``reg_clk`` is 40 MHz and asynchronous to ``clk``. The chip
need not relate their phases, because every crossing inside the block goes
through a two-stage synchronizer or through data held by the register
handshake. Neither is divided or forwarded at the boundary. ``reg_clk`` may stop
between register accesses; the streams need only ``clk``.

Both resets are active low, may be asserted asynchronously and are released
through a synchronizer in their own domain. Either may be applied alone at
any time, with the effects that the interface document gives. Two rules
bind the chip:

* After scan test, both resets must be asserted together and ``rst_n``
  released no earlier than ``reg_rst_n``. Otherwise a request shifted into
  the register interface can be performed as a write to a random address.
  The block's scan exit check shows both sides on the routed netlist: with
  both resets a shifted-in write to ``ALLOW0`` is dropped, and with
  ``rst_n`` alone it lands and ``reg_ack`` pulses once.
* While ``test_mode`` is 1 the raw reset pins drive the flops directly, so
  the tester controls them during shift and capture.

After ``rst_n`` is released the block clears its SRAMs (256 ``clk`` cycles)
and keeps ``pix_ready`` low until software sets ``CTRL.enable``. The hub must
return each tile exactly as it left on ``dfo`` and must drop the tiles it
holds when the enable falls.

Clocks and resets are the same at the ports of every revision. The second
stepping keeps the base's clock tree and every pin but the returning bus,
and the third revision, laid out anew, keeps the second stepping's pins with
a clock tree of its own. In the four revisions that the chip takes the core
side of the register handshake takes neither reset and sees the core reset
through a synchronizer of its own (the specification, "Fixes in the
revisions that the chip takes").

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
die's south edge. The block draws 28.4 mW at the sustained workload (the
sign-off power check, typical corner), about 24 mA, and its own drop from
those points is 0.95 mV (0.079%) in the base and 1.93 mV (0.16%) in the
second stepping, at 28.7 mW. The ECO's worst point is the bottom row of the
south-east corner, where the returning bus's port buffers now sit, 165 um
below the nearest feed row. The TopMetal1 straps lie
every 50 um, alternating, from ``VSS`` at x = 64.08 um, the same in both
revisions; the pin tables list them.

Metal fill and density
----------------------

The block carries no metal or active fill. Its GDS holds the cells, the
SRAMs and the routing, and the filler cells in the rows only close the
wells and rails. The kit's density rules are minimum and maximum shares of
each layer over windows of the whole chip, so they are met by the chip's
fill step, which runs over the finished chip inside its seal ring, not by a
block. The block's own figures show what the chip's fill must add over the
block's area (the kit's density deck, ``--density_only``, on the base's GDS;
run record "Density of the block without fill"):

.. list-table::
   :header-rows: 1

   * - layer
     - block without fill
     - rule
   * - Activ
     - 31.4%
     - 35 to 55%
   * - GatPoly
     - 21.9%
     - at least 15%
   * - Metal1
     - 25.8%
     - 35 to 60%
   * - Metal2 to Metal5
     - 13.2 to 20.5%
     - 35 to 60%
   * - TopMetal1
     - 11.9%
     - 25 to 70%
   * - TopMetal2
     - 0% (the chip's layer)
     - 25 to 70%

The chip must therefore run its active, poly and metal fill over the whole
block, Metal1 to TopMetal2, with no keep-out, and then the density rules on
the chip. Fill shapes over the block's area must keep the usual spacing to
the block's wires, which the kit's fill script does. The fill adds
capacitance to the block's nets that its sign-off did not include. A few
percent more wire capacitance should stay inside the block's setup margin
of about 1 ns, but this was not checked, so the chip's final timing should
extract the filled layout.

Second stepping
---------------

The hub's new floorplan for the second stepping moves the returning
difference bus. The block took it as a pin ECO on the routed base database
(``make eco``, sign-off configuration ``seamark_dhc_eco``):

* The ``dfr_valid``, ``dfr_ready`` and ``dfr_data`` pins moved to the east
  end of the south edge, past the defect bus, mirrored (bit 0 next to the
  ready and valid pins at the east end).
* Every wide bus's input and output delay rose to 4.2 ns, leaving
  8.333 - 4.2 - 0.25 = 3.88 ns inside the block.
* The clock tree, the SRAMs, the outline and every other pin are unchanged,
  as sign-off's ``frozen`` check confirms against the base's routed DEF.

The bus's port buffers moved beside the new pins, and ``sg13g2_buf_8``
repeaters about every 1,000 um carry it back to the classifier in the
center column. Sign-off counts 140 changed cells against the limit of
1,500: 82 repeaters added and the 58 port buffers moved, with 199 nets
routed again. The other buses met the 4.2 ns budgets without
any change. The ECO netlist is proved equal to the RTL register by
register, as the base's is. Its views carry the new pin order and budgets.

Third revision
--------------

The third revision (``make floor_final``, sign-off configuration
``seamark_dhc_floor``) adds a programmable floor under the thresholds of each
segment, the ``FLOOR0`` to ``FLOOR3`` registers at 0x0C to 0x0F. Software
that writes 0 to them, or never writes them, sees exactly the second
stepping. The interface document gives the registers, and the
specification's "Threshold floor" section the rule. For the sustained
workload a floor of 9 on every segment is recommended ("Sustained workload",
section "Threshold floor"). Software can tell this revision from the second
stepping only by writing a ``FLOOR`` register with the enable at 0 and
reading it back, because the block has no revision register.

It carries the fixes that the specification gives under "Fixes in the
revisions that the chip takes", and is laid out anew from synthesis on the
second stepping's floorplan. Ports, pin shapes, port budgets and the outline
are the second stepping's, as sign-off's ``frozen`` check confirms against
its routed DEF, so the chip takes the third revision by its LEF, pin table
(``runs/pins_seamark_dhc_floor.rst``) and SDC, unchanged but for the names,
with its own timing views. Cells, wires and the clock tree are new, and the
layout carries spare cells as the grade's does. Until release 1.7 the
revision was a functional ECO on the second stepping's routed database (243
added cells), which still runs at commit 797ce77.

Speed grade 150 MHz
-------------------

The faster bin's channel, ``seamark_dhc_150`` (``make g150_final``, sign-off
configuration ``seamark_dhc_150``), is a new layout of the third revision's
function for ``clk`` at 150 MHz. Its behaviour, registers and cycle counts
are the third revision's, and its ports, pin shapes and outline are the
second stepping's, which sign-off's ``frozen`` check confirms against the
second stepping's routed DEF, so the chip's floorplan and pin table
(``runs/pins_seamark_dhc_150.rst``) are unchanged. The wide buses keep
their 4.2 ns budgets at the 6.667 ns period, which leaves about 1.5 ns
inside the block, and the chip must meet 4.2 ns on its side of each pin at
150 MHz. ``reg_clk`` stays at 40 MHz and scan shift at 25 MHz. The grade's
views describe a cell named ``seamark_dhc`` too.

The SRAM runs at 6.667 ns, just over its 6.56 ns access at the slow
corner. Its datasheet gives no minimum cycle time, so the chip should have
the SRAM's cycle at 150 MHz confirmed by the kit's maker before the faster
bin is taped out.

The grade's layout carries 27 clusters of spare cells (instances
``spare_NN_*``, ties ``spare_NN_tie_K`` on nets ``spare_NN_low_K``). Their
inputs are tied low and their outputs open; the chip's own checks should
take them as unused logic, not as faults. Its handshakes differ from the
third revision's only as the interface document says: ``dfr_ready`` may
fall for one cycle more in front of a tile's first beat, and rises again
one beat later under a stalled ``def_ready``.

First stepping of the grade
---------------------------

The grade's first stepping, ``seamark_dhc_150_m1`` (``make m1_final``,
sign-off configuration ``seamark_dhc_150_m1``), adds ``REVISION`` at 0xFF,
which reads 0x0000_9601; the base, its second stepping, the third revision
and the grade read 0 there. It carries the fixes that the specification
gives under "Fixes in the revisions that the chip takes", which need new
cells, so it is laid out anew from synthesis with the grade's settings on
the grade's floorplan: ports, pin shapes and outline are the grade's, and
every mask is new. Until release 1.7 it was a metal-only change of the
grade (commit 797ce77). Software that reads 0 at 0xFF is on an earlier
revision; the code does not tell the stepping with the fixes from the
metal-only one.

Compact derivative
------------------

The cost-reduced chip's channel, ``seamark_dhc_compact`` (``make
compact_final``, sign-off configuration ``seamark_dhc_compact``), is the
speed grade's function at 120 MHz in a die of 2,311.68 x 1,288.98 um,
20% smaller than the base's 2,581.44 x 1,443.96 um. Its behaviour, registers
and cycle counts are the grade's, including the grade's handshakes
(``dfr_ready`` may fall for one cycle more in front of a tile's first beat,
and the defect output holds one beat more), and ``REVISION`` at 0xFF reads
0x0001_7800. Its constraints are the second stepping's: ``clk`` at 8.333 ns
with 4.2 ns budgets on the wide buses, ``reg_clk`` at 40 MHz with 11 ns,
scan shift at 25 MHz.

For the chip, these differ from the base:

* The outline, and with it every pin position. The pins keep the second
  stepping's order: on the south edge, Metal2, the input, outgoing
  difference, clock and reset and defect buses from x = 715.68 um at a
  3.84 um pitch, and the returning bus in reversed bit order at the east
  end, ending at x = 2,297.76 um; on the west edge, Metal3, the register
  port and test pins from y = 197.82 um down to 38.22 um. The pin table is
  ``runs/pins_seamark_dhc_compact.rst``.
* The supply straps: ``VSS`` at x = 20.08 + 100k um and ``VDD`` at x =
  70.08 + 100k um, 23 of each, across the whole height. The block's drop
  is judged from feeds at the same four rows as the base's, y = 180, 540,
  900 and 1,260 um, so the chip's TopMetal2 straps must cross there or
  closer.
* 26 clusters of spare cells (``spare_NN_*``), tied low with open outputs,
  as in the grade.
* Detailed routing started from global routes with one or two gcell edges
  one track over the router's derated capacity at the west stack's inner
  corner (specification, "Compact derivative"); it closed with no
  violation, and the block's DRC and LVS are clean.

Its views are built and read back like the other revisions' (``make
handoff``, ``build/handoff/seamark_dhc_compact/``) and describe a cell named
``seamark_dhc`` too.

Derivative with 512x16 memories
-------------------------------

The next cost-reduced chip's channel, ``seamark_dhc_x16`` (``make
x16_final``, sign-off configuration ``seamark_dhc_x16``), is the compact
derivative's function with its banks in 512x16 SRAMs, in a die of
1,979.52 x 1,164.24 um (2,304,636 um², 38% under the base's). Its
behaviour, registers and cycle counts are the compact derivative's, and
``REVISION`` at 0xFF reads 0x0002_7800. Its constraints are the second
stepping's, as for the compact derivative.

For the chip, these differ from the compact derivative:

* The SRAMs are ``RM_IHPSG13_2P_512x16_c2_bm_bist``, in two stacks of four
  at the west and east edges (from the north: pins down, a 90.72 um
  channel, pins up, an 11.34 um gap, pins down, a channel, pins up), the
  stacks' tops at the core's top. The chip's GDS merge and LVS need that
  macro's GDS and netlist, not the 512x32's.
* The outline, and with it every pin position. The pins keep the second
  stepping's order: on the south edge, Metal2, the input, outgoing
  difference, clock and reset and defect buses from x = 456.00 um at a
  4.32 um pitch, and the returning bus in reversed bit order at the east
  end, from x = 1,718.88 um to 1,965.12 um; on the west edge, Metal3, the
  register port and test pins from y = 73.08 um down to 33.18 um at
  0.42 um, the least pitch. The pin table is
  ``runs/pins_seamark_dhc_x16.rst``.
* The supply straps: ``VSS`` at x = 36.08 + 100k um (20) and ``VDD`` at
  x = 86.08 + 100k um (19), across the whole height. The block's drop
  is judged from feeds at three rows, y = 180, 540 and 900 um, so the
  chip's TopMetal2 straps must cross there or closer.
* 31 clusters of spare cells (``spare_NN_*``), tied low with open outputs,
  none inside a stack.
* Each scan chain starts and ends within 350 um of its own pins, so the
  chip's test wiring to the west pins is short; the longest routed path
  from a scan pin to its chain's end is 261 um (``make scan_ports``).
* Every constant input has a tie cell of its own, so no buffer carries a
  constant (7,377 ties outside the spare clusters).

Its views are built and read back like the other revisions' (``make
handoff``, ``build/handoff/seamark_dhc_x16/``); its Liberty models name the
512x16 SRAM's views, and the cell is named ``seamark_dhc`` too.

Memory test revision of the 512x16 derivative
---------------------------------------------

The 512x16 derivative's second base-layer revision,
``seamark_dhc_x16_mbist`` (``make x16m_final``, sign-off configuration
``seamark_dhc_x16_mbist``), adds a memory test of the eight arrays. The
chip takes it in the derivative's place: its die, outline, pins and pin
order, SRAM places, supply straps and drop feeds are the derivative's, and
sign-off holds the ports, pin shapes, pin order and outline to the
derivative's routed layout. Its constraints are the derivative's.

For the chip, these differ from the 512x16 derivative:

* ``REVISION`` reads 0x0102_7800, with the base-layer revision in bits
  [31:24].
* The test's registers at 0x30 to 0x34 (interface, "Memory test"). The
  chip's test program starts the test with ``CTRL.enable`` at 0, waits for
  ``MBIST_STATUS.busy`` to fall, at most 15,440 ``clk`` cycles (129 us)
  for all eight banks, and reads ``MBIST_STATUS`` for the result and
  ``MBIST_FAIL`` and ``MBIST_BITS`` for the first failing read. The
  register port's ``reg_clk`` and the core clock must both run.
* The test holds ``CTRL.enable`` at 0 while it runs, so the streams stay
  stopped, and the next enable clears both histogram sets as always.
* With ``test_mode`` or ``scan_en`` high the SRAMs see only the function's
  signals, so scan patterns are those of any other revision; the test's
  flops are on the chains like every other flop.
* Its cells, spare clusters and ties differ (the run record "Memory test
  revision: floorplan and closure" gives the counts), and so do its
  hand-off views (``build/handoff/seamark_dhc_x16_mbist/``).

Power recovery revision of the 512x16 derivative
------------------------------------------------

The 512x16 derivative's third base-layer revision, ``seamark_dhc_x16_lp``
(``make x16lp_final``, sign-off configuration ``seamark_dhc_x16_lp``), has
the memory test revision's function with a write-back vote cache in each
bank and more clock gating, and draws 22.7 mW on the sustained workload
(22.2 mW before the fixes)
with every SRAM access counted, where the memory test revision draws
33.7 mW on that basis. The chip takes it in the derivative's place, as it
takes the memory test revision: die, outline, pins, pin order, SRAM places,
supply straps, drop feeds and constraints are the derivative's, and
sign-off holds the ports, pin shapes, pin order and outline to the
derivative's routed layout.

For the chip, these differ from the memory test revision:

* ``REVISION`` reads 0x0202_7800.
* The threshold pass takes 414 cycles on the sustained workload instead of
  732, and the workload's throughput is 3,991 pixels per 1,000 cycles
  instead of 3,990. The bounds that the interface gives (1,500 cycles, 4
  cycles of defect latency) and the memory test's 15,440 cycles stay.
* Every functional unit's clock stops while ``CTRL.enable`` is 0, apart
  from the histogram's clear and the memory test, so an idle channel draws
  about 3 mW. The register port and the memory test's control keep their
  clocks.
* Its cells, clock gates, spare clusters and ties differ (run records
  "Power recovery revision: floorplan and closure" and "Power recovery
  revision: power"), and so do its hand-off views
  (``build/handoff/seamark_dhc_x16_lp/``).

Hand-off views
--------------

``make handoff`` builds the views of the nine revisions from their routed
databases into ``build/handoff/seamark_dhc/``,
``build/handoff/seamark_dhc_eco/``, ``build/handoff/seamark_dhc_floor/``,
``build/handoff/seamark_dhc_150/``, ``build/handoff/seamark_dhc_150_m1/``,
``build/handoff/seamark_dhc_compact/``, ``build/handoff/seamark_dhc_x16/``,
``build/handoff/seamark_dhc_x16_mbist/`` and
``build/handoff/seamark_dhc_x16_lp/``. All nine describe a cell named
``seamark_dhc``, so the chip takes any revision by its files alone.
``make handoff_check`` reads them back, and ``runs/handoff.rst`` records
what that showed and what it left out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``REV.gds``, ``REV.v``
     - layout as signed off, merged with the kit's cells and SRAM; routed
       netlist with the SRAMs as instances
   * - ``REV.lef``
     - outline, the 321 signal pins with layer and shape, ``VDD`` and
       ``VSS`` as TopMetal1 straps, obstructions over the whole outline on
       Metal1 to TopMetal1
   * - ``REV_slow.lib``, ``REV_typ.lib``, ``REV_fast.lib``
     - timing model of functional mode at the slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C for the cells, -55 C for the
       SRAM) corners, each written in a session of its own
   * - ``REV_slow.spef``, ``REV_typ.spef``, ``REV_fast.spef``
     - the kit's extraction rules hold one nominal model, so the slow and
       fast files are the nominal extraction with its capacitance times
       1.12 and 0.88; resistance is nominal
   * - ``REV.sdc``
     - functional constraints that source nothing, with the budgets' clock
       reference written out as a register of that revision's netlist, so
       it holds only with that netlist and its SPEF

The model agrees with flat timing within 0.03 ns at the ports. For the
chip's final timing, the netlist and SPEF read with ``read_spef -path`` are
exact. Scan shift has no timing view.
