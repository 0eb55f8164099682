Power recovery revision: power
==============================

The power recovery revision (``seamark_dhc_x16_lp``, build 6 of run record
"Power recovery revision: floorplan and closure") was run on the sustained
workload and on the memory test, on its routed layout at the typical
corner, by sign-off's power and drop checks and by the project's own power
run (``x16/lp/power.mk``). Every figure below comes from commit 8776523
with changes, which were this record's own files (``x16/lp/power.mk``, its
include in ``x16/lp/lp.mk``, settings in ``scripts/sram_power.py`` and
``scripts/power_drop.tcl``, the revision's rows in ``x16/mbist/power.mk``).
The layout and the bench's sources were those of that commit.

Counted power on the workload
-----------------------------

Sign-off's power check (``signoff run signoff/seamark_dhc_x16_lp.toml
--only power,ir -j 4``) and the bench's figure read, over the whole run
from time 0 (42,651 cycles, 355.454 us at 8.333 ns):

.. code-block:: text

   PASS  power        4 of 4 items passed, 120 s
   PASS  ir           2 of 2 items passed, 258 s
   figures: power_mw=18.509
   total 18.51 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD 0.13683 % (at most 3), 1.64 mV at clkbuf_leaf_16__00258_ (1958.95, 60.202)
   drop/VSS 0.099417 % (at most 3), 1.19 mV at clkbuf_leaf_20__00258_ (1896.18, 56.394)
   FIGURE sram_mw 4.210

The counted goal is 18.509 − 0.518 + 4.210 = 22.20 mW, 2.80 mW under the
specification's 25.0 mW and 1.80 mW under the aim of 24.0 mW. The own run
of the same workload with the SRAMs counted reads 19.14 mW and passes
``make x16lp_power_workload_check`` (drop 2.20 mV on VDD and 1.29 mV on
VSS, limit 36 mV).

The memory test revision's figures are those of run record "Power run
against sign-off's power check", over the same kind of window (42,660
cycles). Its counted SRAMs read 13.41 mW there, and 13.49 mW over the
window from the enable write that the specification used.

.. list-table:: Sustained workload by class, mW
   :header-rows: 1

   * - class
     - memory test revision, check
     - power recovery revision, check
     - change
     - memory test revision, own run
     - power recovery revision, own run
   * - clock network
     - 6.03
     - 6.96
     - +0.93
     - 6.10
     - 7.02
   * - flops
     - 11.59
     - 8.62
     - −2.97
     - 7.22
     - 5.43
   * - combinational
     - 2.68
     - 2.41
     - −0.27
     - 2.71
     - 2.47
   * - SRAMs, the check's timer
     - 4.60
     - 0.52
     -
     - 4.60
     - 0.52
   * - SRAMs, counted
     - 13.41
     - 4.21
     - −9.20
     - 13.41
     - 4.21
   * - total, SRAMs counted
     - 33.70
     - 22.20
     - −11.50
     - 29.45
     - 19.14

Where the gain came from
------------------------

The cache took 9.20 mW out of the SRAMs. Port A's reads fell from 105,383
to 29,922 and port B's writes from 109,663 to 34,202, while the 4,280
port A writes of the two clears stayed. The specification's estimate with two
entries was about 4.05 mW (votes 1.7, pass 2.0 and clear 0.35 mW), and the
run reads 4.21 mW.

For the logic we compared the instance tables of the two revisions by
unit. Flops are counted where they sit, and each clock buffer and clock
gate is shared among the units whose flops and SRAM clock pins it drives,
because most of the memory test revision's tree hung from the clock port
and fed every unit. On the check's tables (the own run's are in
parentheses):

.. list-table:: Flops and clock network by unit, sign-off's reading, mW
   :header-rows: 1

   * - unit
     - flops before
     - flops after
     - clock before
     - clock after
     - change
   * - bank read, capture and increment stages (808 to 528 flops)
     - 4.40
     - 1.27
     - 1.42
     - 1.19
     - −3.36 (−2.16)
   * - vote transport
     - 0.60
     - 0.25
     - 0.18
     - 0.27
     - −0.27 (−0.12)
   * - cache entries (392 flops, new)
     -
     - 0.39
     -
     - 0.42
     - +0.81 (+0.66)
   * - write-back stages and registers (488 flops, new)
     -
     - 0.32
     -
     - 0.52
     - +0.84 (+0.71)
   * - threshold pass
     - 0.93
     - 0.79
     - 0.67
     - 0.87
     - +0.06 (+0.04)
   * - register file
     - 0.50
     - 0.51
     - 0.33
     - 0.39
     - +0.07 (+0.07)
   * - every other unit
     - 5.16
     - 5.09
     - 3.31
     - 3.30
     - −0.08 (−0.08)
   * - all
     - 11.59
     - 8.62
     - 5.91
     - 6.94
     - −1.94 (−0.78)

The gates on the bank stages gave 3.36 mW on the check's reading (the
specification's estimate was 2.0 to 2.5 mW, taken from the same reading)
and the transport's gates 0.27 mW (estimate 0.4 mW). The entries and the
write-back path cost 1.65 mW, against an estimate of 0.2 to 0.6 mW. More
than half of it, 0.94 mW, is their clock network: 64 gates and 192
buffers for 880 flops. The clock network as a whole grew by 626 buffers
and 113 gates. The unit gates that shut every functional unit while
``CTRL.enable`` is 0 moved the rest of the tree below them without adding
to it: the clock shares of the table, the classifier, the input stage and
the difference unit each fell by about 0.03 mW. Combinational cells gave
0.27 mW.

SRAM figure against the own count
---------------------------------

``make x16lp_sram_figure_check`` simulates the workload run on the routed
netlist at 8.333 ns with the bench's SRAM model as the sign-off
configuration names it, counts every port's clock edges from the dump
(``scripts/sram_power.py``) and takes the other pins' part from the timer,
as the own power run does. ``make x16lp_sram_figure_check_bad`` repeats
the count with the read energy 4% high (``--scale 101=1.04``).

.. list-table:: SRAM power on the workload, mW
   :header-rows: 1

   * - part
     - bench, ``FIGURE sram_mw``
     - own count
     - own count, read energy 4% high
   * - window
     - 355,453.7 ns
     - 355.454 us
     - 355.454 us
   * - clock pins
     - 4.1876
     - 4.188
     - 4.254
   * - other pins and leakage (the timer's also switching)
     - 0.0223
     - 0.024
     - 0.024
   * - total
     - 4.210
     - 4.211
     - 4.277
   * - against the bench
     -
     - −0.02%, pass
     - −1.57%, fails as it must

The two agree on the window, the states and the other pins, so no cause
for a difference was left to find.

Memory test and idle channel
----------------------------

The memory test keeps its four banks at once over the whole test (15,407
cycles, 128.402 us). Because the check's timer reads the flops higher than
the kit's Liberty, the own run also scales each cell type's internal power
by the ratio of the check's workload figure to the own run's for that
type (``sg13g2_sdfrbpq_1`` 1.658, ``sg13g2_sdfrbpq_2`` 1.567,
``sg13g2_slgcp_1`` 1.020, the buffers within 0.3% of 1), and the limit is
judged on the higher total. The all-banks run gives banks 4 to 7 the
activity of banks 0 to 3 from the fault run's half test, as for the memory
test revision.

.. list-table:: Memory test and idle channel, mW and mV
   :header-rows: 1

   * - run
     - clock
     - flops
     - comb.
     - SRAMs counted
     - own total
     - at the check's reading
     - VDD drop
     - VSS drop
   * - memory test revision, four banks
     - 5.72
     - 5.90
     - 1.48
     - 11.63
     - 24.73
     - 28.36
     - 2.22
     - 1.29
   * - power recovery revision, four banks
     - 3.53
     - 2.47
     - 0.59
     - 11.63
     - 18.23
     - 19.77
     - 1.93
     - 1.09
   * - power recovery revision, all eight banks
     - 3.53
     - 2.47
     - 0.59
     - 23.25
     - 29.85
     - 31.39
     - 1.93
     - 1.09
   * - idle, ``CTRL.enable`` 0
     - 1.88
     - 0.80
     - 0.31
     - 7.43
     - 10.44
     - 10.92
     - 1.42
     - 0.81

The test passes ``make x16lp_mbist_power`` at 19.77 mW on the higher
basis, and the all-banks run fails as it must:

.. code-block:: text

   POWER DROP FAIL: total 29.850 mW over 25.0 mW, total at the check's reading 31.386 mW over 25.0 mW
   the power run rejected all eight banks at once, as it must

The memory test revision's row was run the same way on its own tables and
fails at 28.36 mW, inside design review PR-3's 28.0 to 28.8 mW. The test's logic fell
from 13.09 to 6.60 mW, mostly through the gates that shut the functional
units while it runs. The idle window opens 64 cycles after the resets end, while the
256-cycle SRAM clear that follows a core reset still has 198 cycles to
run, and those writes are its 7.43 mW of SRAM power. The idle channel
itself draws about 3.0 mW.

Own run against the check on this revision
------------------------------------------

On the same layout and window the own run reads the clock network 0.8%
and combinational cells 2.5% above the check, and the flops 37% below, as
the reconciliation record found for the memory test revision. The flop
ratio (1.658 for ``sg13g2_sdfrbpq_1``) is the check's timer adding the
clock pin's unconditioned Liberty group. The combinational difference was
2.5% here against 1.1% on the memory test revision. It is largest in
``sg13g2_nand4_1``'s switching power (0.157 against 0.101 mW), and we did
not trace it. The own drop's worst VDD node lies 3 um from the check's,
with 2.20 against 1.64 mV, while the own grid carries 19.14 mW and the
check's 18.51 mW.

Counted power of every revision
-------------------------------

``make counted_power`` now covers nine revisions. The power recovery
revision's bench simulation takes the SRAM model from its sign-off
configuration's ``[[macro]]`` list, without the kit's core. We ran
``make counted_seamark_dhc_x16_lp`` (291 s: 134 s sign-off, 14 s
simulation, 65 s count, 76 s power run) and built the table with the other
eight rows from the run of the reconciliation record (commit cdd33b9 with
changes). We also repeated the memory test revision's run in a scratch
folder, and its classes and instance table came out identical.

.. code-block:: text

   revision               power_mw  macro_power_mw  SRAMs counted  counted  limit  margin  window us  logic, own run
   seamark_dhc_x16        24.06     4.62            13.44          32.88    25.0   -7.88   354.8      15.24
   seamark_dhc_x16_mbist  24.90     4.60            13.41          33.70    25.0   -8.70   355.5      16.03
   seamark_dhc_x16_lp     18.51     0.52            4.21           22.20    25.0   +2.80   355.5      14.92

Run times
---------

One pass of every target, serially, took 871 s at four threads.

.. list-table::
   :header-rows: 1

   * - target
     - time
   * - ``x16lp_check_power`` (sign-off's power and drop)
     - 260 s
   * - ``x16lp_sram_figure_check`` (simulation, count, power run)
     - 18 + 69 + 118 s
   * - ``x16lp_sram_figure_check_bad`` (count and power run)
     - 68 + 90 s
   * - ``x16lp_power_workload_check`` (simulation, count, power and drop)
     - 14 + 66 + 98 s
   * - ``x16lp_mbist_power``
     - 8 + 10 + 11 s
   * - ``x16lp_mbist_power_all_banks_bad``
     - 2 + 3 + 7 s
   * - ``x16lp_power_idle``
     - 3 + 2 + 3 s

Not checked
-----------

Sign-off's whole run, with its ``power_counted_mw`` goal from its own
bench run, was not part of this record. The goal above was formed from
the check's figures and the bench's figure from the routed netlist. Every
figure is at the typical corner on zero-delay activity, so glitch power is
left out as the check's note says. The combinational difference and the
drop's 34% excess over the check were not traced. The counted table's
other eight rows were not rerun, and ``counted_power`` does not yet pass
the pending list to its table. A counted run writes its sign-off output to
the same folder as ``x16lp_check_power`` and replaces that run's drop
figures.
