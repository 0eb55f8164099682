Functional ECO: threshold floors on the second stepping
========================================================

The third revision adds the ``FLOOR`` registers and the clamp of the
specification's "Threshold floor" section to the second stepping's routed
database (``build/eco/final/seamark_dhc_eco.odb``), with
``make floor_final floor_gds`` (``eco/floor/floor.mk``, 4 threads by
default; the trials below ran at 8). No tool computes a functional patch, so
the change is written once more as a small module over the second stepping's
nets (``eco/floor/patch.sv``): its inputs are register outputs and the old
next-state nets of the registers that change, and its outputs drive those
registers' D pins. Synthesis maps it alone to the block's cells, and
``eco/floor/place.tcl`` copies it into the database, places it, hangs its
flops on the clock tree and stitches them into the chains. The paired proof
then compares the routed netlist with the patched RTL register for
register, so a wrong hand connection cannot pass.

The trials below ran between commits 810120f and eddc8f3, and the scripts
of eddc8f3 are the final ones. The recording run on 0a3e91c rebuilt the same
layout from a clean checkout: the same 243 cells, the same clock leaves and
the same path figures.

Registers whose next state changes: the 28 new ``g_floor`` flops,
``FLAGS.locked_write`` (a locked write to 0x0C to 0x0F now sets it), the read
data's bits 0 to 6 (0x0C to 0x0F read back the floors where they read 0
before), and the search's 16 result registers ``res_dark`` and
``res_bright``. Every other register keeps its cone untouched.

Where the clamp sits
--------------------

The first plan put the clamp between the search's result registers and the
result buffer. The result registers fan out to all 64 rows through the
repair's inverter chains, which already took about 4 ns, and the clamp came
on top of them:

::

    placement estimate, slow corner:  setup WNS -3.010 ns, TNS -748.053 ns
    res_segment[0] -> clamp (7 gates, 4.4 ns) -> rebuffer tree -> result_bright rows, arrival 12.51 ns

The clamp moved ahead of the result registers, in the search's last stage,
before any testbench or model was written against the other place; the
specification says so. Only 16 registers then change, their loads stay as
they were, and the path from the bin registers through the edge mux and the
clamp into ``res_dark`` and ``res_bright`` has a whole cycle.

Clock leaves
------------

No clock cell may change, so each new flop joins an existing leaf net of
``clk`` that no gate controls. The first script took the nearest leaf with
room under the fanout limit of 8, measured from the flops' first positions
before legalization. Two ``sg13g2_buf_2`` leaves took 6 and 7 new flops, and
legalization moved flops up to 576 um from their leaf drivers. Sign-off's
``clocks`` check failed:

::

    fail slew/func/typ_1p20V_25C: 255.7 ps (at most 150), u_reg_file.g_floor[3].floor_word[0]$_DFFE_PP0P_/CLK; 15 of 7251 pins over

The script now gives each leaf at most one new flop (``FLOOR_CLOCK_ADDED``),
takes the leaves nearest the register file first, and places each flop at
the centre of its leaf's sinks before legalization. The 28 flops are on 28
leaves, each within 40 um of its leaf driver, and ``clocks`` passes. The
record ``new_flops.rpt`` of the place stage lists each flop's clock, reset
and scan enable net. Reset and scan enable come from the nearest leaves of
the core reset and of ``scan_en`` with room, after legalization.

Scan chains
-----------

The floorplan check holds the seven chains of ``clk`` to within one flop of
each other. With all 28 flops in one chain it failed
(``lengths 1020 1021 1048 1021 1020 1021 1021 79``). The script now gives
each chain of ``clk`` four flops, at the chain's link nearest to them where
the next flop's scan input sits on the Q net itself: lengths 1,024 and 1,025,
and every chain shifts in ``make floor_simulation_checks``.

The read path and the clamp against sign-off
--------------------------------------------

With the clock leaves fixed, the flow read +0.544 ns at the slow corner but
sign-off's ``slack`` only +0.023 ns, on the register port's crossing into the
read data (``set_max_delay`` 8.0 ns):

::

    u_reg_if.hold_addr[0] -> read mux -> rebuffer5820 -> u_floor._293_ (a21oi_1, 0.71 ns) -> u_floor._295_ (nand3_1, 0.86 ns) -> read_data[4]/D
    arrival 7.447 ns, required 7.470 ns

The first placement put each patch cell at the plain mean of what it
connects to, which pulled the final OR of the read path toward the floor
flops and gave the late net two long hops. Sign-off also reads the slow
corner with the capacitance 1.12 times the nominal extraction, which the
flow's own reports use, so long nets read about 0.4 ns slower there. Two
fixes followed:

* the first placement weights the late nets, those taken off the registers'
  D pins and those that now drive them, eight times, so the patch's last
  gates sit by their registers;
* the patch is synthesized for the arrivals of the routed second stepping
  (``eco/floor/patch.sdc``: the searches' results at 6.0 ns, the other old
  next states at 5.0 ns), which gave a faster compare in the clamp.

.. list-table:: Worst setup slack at the slow corner, ``func``, in ns
   :header-rows: 1

   * - run
     - flow, final extraction
     - sign-off
     - worst sign-off path
   * - mean placement
     - +0.544
     - +0.023
     - ``hold_addr[0]`` to ``read_data[4]``
   * - late nets weighted
     - +0.605
     - +0.248
     - ``dark_bin[1]`` to ``res_dark[0]``
   * - patch synthesized for its arrivals
     - +0.839
     - +0.543
     - ``hold_addr[5]`` to ``read_data[4]``

Paths through the patch
-----------------------

The place stage reports the paths through the patch's cells on placement
estimates; the repair stage's first extraction gives them before repair,
and the final extraction after it. Repair ran no round, because nothing
failed, so the last two agree. Figures of the flow at the slow (setup) and
fast (hold) corners, ``func``, in ns:

.. list-table::
   :header-rows: 1

   * - path
     - placed
     - routed, before repair
     - final
   * - worst setup through the patch's logic
     - +0.76 (``dark_bin[1]`` to ``res_dark[5]``)
     - +0.96 (``hold_addr[5]`` to ``read_data[4]``)
     - +0.96
   * - worst setup through the clamp
     - +0.76
     - +1.01 (``bright_bin[0]`` to ``res_bright[4]``)
     - +1.01
   * - worst setup into a floor flop
     -
     - +1.98 (``request_sync`` to ``g_floor[3].floor_word[4]``)
     - +1.98
   * - worst hold through the patch's logic
     - +0.31 (``FLAGS.locked_write`` to itself)
     - +0.31
     - +0.31
   * - worst hold into a floor flop
     -
     - +0.15 (scan link into ``g_floor[1].floor_word[5]``)
     - +0.15

The design's worst hold, +0.075 ns at the fast corner by sign-off, is the
second stepping's own ``scan_in[0]`` path and did not move.

Result
------

::

    cells added 243, removed 0, resized 0, moved 0; 243 changes
    Nets to route again: 347
    ECO rounds: 0
    Antenna violations after detailed route: 0
    utilization 53.13%

The 243 cells are the patch's 225 (28 ``sg13g2_sdfrbpq_1`` and 197 gates)
and 18 buffers that ``repair_design`` put on the patch's own nets, with
every other net held. Against the limit of 1,500 that leaves 1,257.
``make floor_equivalence`` proves the final netlist equal to the patched
RTL register by register, and ``make floor_equivalence_bad`` shows the same
proof rejecting a copy with one patch NAND made a NOR.

Sign-off of the recording run (``signoff_record.txt``): ``SIGNOFF PASS``,
setup +0.543 ns (``hold_addr[5]`` to ``read_data[4]``), hold +0.075 ns, 243
changed cells and 477 nets routed again by its own count, static drop
1.94 mV at 28.9 mW, ``frozen`` with no change but the 28 listed sinks.
