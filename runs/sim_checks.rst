Scan shift and four-state simulation
====================================

The routed ``seamark_dhc`` holds 7,223 scan flops (``sg13g2_sdfrbpq_1`` and
``_2``) stitched into eight chains, with chains 0 to 6 on ``clk`` and chain 7
on ``reg_clk``. Sign-off does not trace the chains, so patterns are shifted
through them in simulation, and a second short simulation shows that no
control output is unknown once the resets have acted. Both run in the
simulator's default four-state mode, on the kit's cell and SRAM models with
their specify blocks off (they hold only zero delays), starting from X. The
simulator and its options are given in ``tools/sim.mk``.

The runs below used ``build/final/seamark_dhc.v`` as it stood (sha256
``ffceeb571b83...``), at commit ``3acca21``.

Scan shift
----------

``scripts/netlist_trace.py`` follows each chain from ``scan_in[i]`` through
buffers, delay cells and inverters to the next scan input and on to
``scan_out[i]``, and writes the lengths and polarities as an include for the
testbench. It also traces each flop's clock back to its port and counts the
scan flops on no chain. Its lengths agree with the stitching log.

``scripts/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and
pulses both reset pins, which reach the flops directly in test mode. It then
clocks ``clk`` alone at 25 MHz while chains 0 to 6 take a 256-bit
pseudo-random pattern of their own, and then ``reg_clk`` alone for chain 7.
Every bit is compared at ``scan_out`` exactly one chain length after it went
in. The chains whose clock is idle must hold their ``scan_out``, which shows
that no chain has a flop on the other clock.

::

    chain 3 on clk: length 1021, 256 bits out after 1021 shifts: PASS
    chain 7 on reg_clk: length 79, 256 bits out after 79 shifts: PASS
    SCAN SHIFT PASS: 8 chains, 2048 bits checked

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - result
   * - 0
     - ``clk``
     - 1,020
     - pass
   * - 1
     - ``clk``
     - 1,021
     - pass
   * - 2
     - ``clk``
     - 1,020
     - pass
   * - 3
     - ``clk``
     - 1,021
     - pass
   * - 4
     - ``clk``
     - 1,020
     - pass
   * - 5
     - ``clk``
     - 1,021
     - pass
   * - 6
     - ``clk``
     - 1,021
     - pass
   * - 7
     - ``reg_clk``
     - 79
     - pass

No chain inverts, and every scan flop is on a chain. The zero-delay run lost
no bit behind the clock tree and its clock gates, so the flops needed no
clock-to-output delay in this simulator.

Four-state run
--------------

``scripts/four_state_tb.sv`` drives every input to a known value and leaves
both resets unknown for the first nanosecond, when every control output reads
``x``. Both resets are then asserted, and from the second edge of each clock
in reset onward ``pix_ready``, ``dfo_valid``, ``dfr_ready`` and ``def_valid``
are sampled at every falling edge of ``clk`` and ``reg_ack`` at every falling
edge of ``reg_clk``. ``reg_rst_n`` is released first and ``rst_n`` four
cycles later. The run idles for 300 cycles, makes five register accesses
including a write of 1 to ``CTRL.enable``, idles 300 cycles more (the SRAM
clear runs and ``pix_ready`` rises), and ends with three accesses and the
enable written to 0. ``scan_out`` is not checked in functional mode.

.. list-table::
   :header-rows: 1

   * - design
     - ``clk`` cycles
     - ``reg_clk`` cycles
     - unknown control outputs
     - result
   * - RTL
     - 798
     - 266
     - none
     - pass
   * - routed netlist
     - 798
     - 266
     - none
     - pass

The RTL and the netlist read the same values: ``CONFIG`` 0x10, ``ALLOW0``
0x25 after the write, and ``STATUS`` 0x9 (enabled, returning stream waiting)
300 cycles after the enable. ``pix_ready`` was high in 93 cycles.

Bad inputs
----------

Each check has a target that builds a faulty copy of the routed netlist and
passes only if the check fails on it, for the expected reason.

.. list-table::
   :header-rows: 1

   * - target
     - faulty copy
     - outcome
   * - ``scan_check_bad``
     - scan input of flop 511 of chain 3 moved to an undriven net
     - chain 3 fails from shift 1,021 (256 wrong bits), the other seven pass
   * - ``four_state_check_bad``
     - data input of the ``dfr_ready`` flop moved to an undriven net
     - ``dfr_ready`` unknown in 787 cycles from 133.3 ns, the others known

::

    chain 3 on clk: length 1021, 256 wrong bits, first at shift 1021: FAIL
    SCAN SHIFT FAIL: 1 of 8 chains
    dfr_ready unknown in 787 cycles, first at   133.3 ns: FAIL
    FOUR-STATE FAIL: 1 failures

Run times
---------

Each simulation compiles and runs in one call, on one simulation thread.

.. list-table::
   :header-rows: 1

   * - run
     - time
   * - chain trace
     - 2 s
   * - scan shift, routed netlist
     - 3.0 s
   * - scan shift, cut chain
     - 3.0 s
   * - four-state, RTL
     - 0.4 s
   * - four-state, routed netlist
     - 0.8 s
   * - four-state, undriven flop input
     - 0.8 s

Two repeated runs gave identical logs.

Not covered
-----------

Neither check is timed. Shift timing belongs to sign-off's ``shift`` mode,
and capture with ``scan_en`` low in test mode is not simulated. The clocks
run during reset, so a control flop that lost its reset but still had a known
data input would load a known value at the first edge and pass. The bad
input of the four-state check is therefore an undriven data input, not a
missing reset. The runs used the netlist in ``build/final`` without
rebuilding it (``make -o build/final/seamark_dhc.v``), because the flow
folder holds no finish stage and make would otherwise have rerun the flow
from synthesis. Both checks have since become part of ``make signoff``
(``own_checks``).

Scan exit and the long run
--------------------------

``make signoff`` on commit 9d0756a also ran the scan exit check and the long
testbench run on the final base:

.. code-block:: text

   SCAN EXIT PASS: both resets, no register written and no acknowledge
   RECORD rst_n alone: reg_ack rose 1 times with no access asked for, first 110.4 ns after rst_n rose, high in 1 reg_clk cycles
   RECORD rst_n alone: 1 of 27 registers differ from their reset values, 0 reads unacknowledged
   tile_count 241 s exit 0

The scan exit check shifts a pending write of 0x00001234 to ``ALLOW0`` into
the register port's flops (85 traced flops, the rest a fixed pattern),
leaves test mode with both resets (``reg_rst_n`` released after 8
``reg_clk`` cycles and ``rst_n`` 4 later), and reads 27 registers back
through the port. With ``rst_n`` alone, which the interface forbids, the
write lands in ``ALLOW0`` and ``reg_ack`` pulses once; that run is kept as a
record and does not fail the check. A copy whose register interface has
lost its reset (36 flops tied) fails it on both the acknowledge and the
changed register. The check starts each run from the scanned-in state, so
it says nothing about other release orders than the one it drives, or about
simultaneous release.

Each check on a bad input
-------------------------

The long run fails on sign-off's mutated bench with the ``IN_TILES`` bit-10
mutant (``ERROR IN_TILES reads 0, expected 1024``, then ``BENCH FAIL``). The
floorplan check with the second stepping's pin plan fails on the base's DEF,
and with the base's plan on the ECO's DEF, each on the south pins:

.. code-block:: text

   FAIL south pins: 226 pins in the order pix, dfo, clk and rst_n, dfr, def {dfr_valid in the east quarter} ...
   FAIL south pins: 226 pins in the order pix, dfo, clk and rst_n, def, then dfr mirrored in the east quarter {dfr_data[55] not in the east quarter} ...

The equivalence proof that ``make signoff`` runs on the final netlists of
both revisions is the same script as CI's, whose rejection of a netlist with
one gate changed runs on every landing (``make equivalence_bad``).
