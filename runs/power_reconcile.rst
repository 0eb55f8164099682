Power run against sign-off's power check
========================================

The project's own power and drop run (``scripts/power_drop.tcl`` on a
netlist simulation dump, ``make x16_power_workload``) and sign-off's power
check (``signoff run --only power,ir``) read the same routed layout of the
memory test revision on the same sustained workload. Before this record
they disagreed on the logic by 4.1 mW and on the drop by a factor of four.
We compared them instance by instance and pin by pin, found three causes
and fixed the two that were the project's. The third is in the check's
timer and stays, with its figure.

Logic classes
-------------

The own run now writes a table of every instance's power
(``workload.instances.tsv``), and ``scripts/power_compare.py`` (``make
power_compare``) sums it against the check's ``power/instances.tsv`` by
cell and by unit. The difference sat in the scan flops alone:

.. code-block:: text

   By cell, mW, largest differences first
                                 count  ours int   ours sw theirs int  theirs sw difference
     sg13g2_sdfrbpq_1             7579     6.265     0.569     10.469      0.564     +4.199
     sg13g2_sdfrbpq_2              233     0.318     0.068      0.485      0.067     +0.166
     sg13g2_buf_2                 1273     0.670     1.532      0.668      1.487     -0.046

The flops' activities agree. Averaged over the 7,812 flops, the clock pins
toggle 5.95e7 times a second in the own dump and 5.91e7 in the check's
activity, D 5.04e6 against 5.20e6 and Q 3.74e6 against 3.66e6, and scan
enable never moves in either. We then gave the router's timer the check's
own activity file, pin for pin, on the check's parasitics and without
constraints, as the check runs. It reads the clock and the SRAMs exactly as
the check does, but still 7.26 mW for the flops. The difference is in how
the two timers read the flop's Liberty. The clock pin of
``sg13g2_sdfrbpq_1`` has seven internal power groups with ``when``
conditions and one without a condition, whose tables repeat theirs. The
conditions leave out only the states in which the flop is about to change
(D unlike Q) and a reset with Q high. The router's timer uses the
unconditioned group only for the states that no condition covers. The check's
timer (OpenROAD's OpenSTA) gives an input group without a condition a duty
of 1 and adds it to the conditioned ones, so every clock edge of every flop
is counted twice. For ``u_core_reset.stage1``, clocked every cycle with its
inputs at rest, the check reads 5.243 uW and the own run 2.639 uW, and on a
single flop with the same pin activities the two timers give 2.19e-14 and
1.10e-14 J a clock transition. The Liberty gives about 1.1e-14 J, so the
own run's figure is the one that matches the kit. We did not copy the
check's reading into the own run.

The other two differences were the own run's. Its window opened at the
enable write, while the check averages over the whole run from time 0,
reset and register setup included. Its bench also read the revision's
copy of the cases, whose workload carries a ``floor.hex``, and the four
floor writes put the enable 72 cycles later than in the check's run, which
reads the checkout's ``tests/cases``. The harness now has a ``run`` window,
and the workload run uses it with the checkout's cases. It covers
42,660 cycles and 355.529 us, as the check's run does.

.. list-table:: Memory test revision, sustained workload, typical corner, mW
   :header-rows: 1

   * - class
     - own run before
     - own run after
     - check
     - after against check
     - router's timer on the check's activity and parasitics
   * - window (us)
     - 345.407
     - 355.529
     - 355.529
     - 0.0%
     - 355.529
   * - clock
     - 6.134
     - 6.102
     - 6.030
     - +1.2%
     - 6.029
   * - sequential
     - 7.299
     - 7.220
     - 11.591
     - −37.7%
     - 7.264
   * - combinational
     - 2.750
     - 2.706
     - 2.676
     - +1.1%
     - 2.640
   * - SRAMs, timer
     - 4.677
     - 4.600
     - 4.600
     - 0.0%
     - 4.600
   * - SRAMs, counted
     - 13.490
     - 13.407
     -
     -
     -
   * - total, SRAMs counted
     - 29.684
     - 29.447
     -
     -
     -

Clock and combinational power now lie within 2% of the check's. What is
left comes from the parasitics. The flow's SPEF is extracted with the
platform's rules and the database's via resistances, and the check extracts
with the kit's rules and vias. On the check's activity with our
constraints, our SPEF gives 6.103 and 2.682 mW, and the check's gives 6.029
and 2.664 mW. The simulator's four states, the scan pins and the dump's
names make no difference we could see. The own dump annotates 144,402 pins
and the clock gives the other 2,512 in the ungated tree. On the same timer
and parasitics, the own activity and the check's give flops of 7.220
against 7.268 mW and combinational cells of 2.706 against 2.682 mW.

So the check's sequential figure is 4.33 mW above the kit's Liberty on this
run, and every revision's logic figure in sign-off carries the same kind
of excess (see the table below, whose last column is the own run's logic).
The counted figures below still take the check's logic, as the counted
power goal of the power recovery revision does.

Static drop
-----------

The own run's VDD drop was 7.31 mV and the check's 1.90 mV, with mean drops
within 13% of each other. The own run's worst nodes were in a few rows far
from a stack, at (422, 612) um and (1,543, 612) um, where the check read
0.76 mV. The flow's RC settings write the signal wires' correlation values
into the database's layers, and the grid analysis took those. Metal1 had
1.367 ohm a square against the kit's 0.135, Metal2 0.507 against 0.103,
and every via a tenth of the kit's resistance. The own run now sets every
routing and cut layer to the technology LEF's resistance before the grid
analysis, and it stops if the LEF gives a layer none. It was seen to stop
when given the cell LEF.

.. list-table:: Static drop, sustained workload, mV
   :header-rows: 1

   * - net
     - own run before
     - own run after
     - check
   * - VDD
     - 7.311
     - 2.161
     - 1.901
   * - VSS
     - 4.133
     - 1.183
     - 1.130
   * - grid power (mW)
     - 29.68
     - 29.45
     - 24.90

The worst VSS node is now the check's (``u_classifier.lookup_diff[14]``),
and the worst VDD node lies in the same corner of the classifier. The
remaining 14% follows the power, because the own grid carries 18% more
with the SRAMs counted. The memory test's own run reads 24.73 mW as
before, and its VDD drop falls from 8.50 to 2.22 mV.

Counted power of every revision
-------------------------------

``make counted_power`` runs sign-off's power check alone on each of the
eight released revisions. It then simulates the same workload run on each
routed netlist over the check's window, with the clock at the check's
period and the kit's SRAM model (the memory test revision's configuration
names the bench's SRAM model instead). It counts every SRAM port's clock
edges by their ``MEN``/``WEN``/``REN`` state (``scripts/sram_power.py``)
and runs the power part of ``scripts/power_drop.tcl``. The counted figure is
the check's ``power_mw`` less its ``macro_power_mw``, plus the SRAMs'
counted power, which includes the timer's small part for their other pins.
The table went to ``build/power/counted_power.rst``. The run was made on
commit cdd33b9 of main, with the eight builds up to date, and the working
tree held other uncommitted changes that none of the eight builds reads.

.. code-block:: text

   revision               power_mw  macro_power_mw  SRAMs counted  counted  limit  margin  window us  logic, own run
   seamark_dhc            28.39     8.26            24.45          44.58    none           354.5      16.07
   seamark_dhc_eco        28.73     8.26            24.45          44.92    none           354.5      16.41
   seamark_dhc_floor      28.89     8.25            24.43          45.06    none           354.8      16.50
   seamark_dhc_150        36.47     10.17           30.31          56.62    none           285.9      21.00
   seamark_dhc_150_m1     36.47     10.17           30.31          56.62    none           285.9      21.00
   seamark_dhc_compact    28.22     8.25            24.43          44.40    29.0   -15.40  354.8      15.73
   seamark_dhc_x16        24.06     4.62            13.44          32.88    25.0   -7.88   354.8      15.24
   seamark_dhc_x16_mbist  24.90     4.60            13.41          33.70    25.0   -8.70   355.5      16.03

The limit is the power goal of the revision's limits file, where it has
one. The check reads the 512x32 SRAMs at a third of their counted power
(8.26 against 24.45 mW), so the compact derivative, which the check passes
at 28.22 mW, is 15.4 mW over its limit when counted. The 512x16 figures
agree with the 32.9 and 33.8 mW of the specification's section "Power
recovery in the 512x16 derivative", which rested on the window from the
enable write. The whole target took 20 min 37 s with two revisions at a
time. Each revision took 95 to 118 s in sign-off, 17 to 20 s to simulate,
71 to 84 s to count and 74 to 137 s in the power run.

Not checked
-----------

The drop was not analysed for the other seven revisions, and the own run's
feed rows suit the 512x16 die only. The combinational difference left on
identical activity and parasitics (2.640 against 2.676 mW) was not traced.
The workload rows in ``signoff/pending`` now give the counted figures of
this table and the own run's 29.45 and 28.69 mW with the check's window
(29.68 and 28.88 mW before, from the enable write), and the compact
derivative has a row of its own.

``make counted_power`` judges each revision with a limit on its counted
figure: a miss is open only under the revision's row in
``signoff/pending`` (``COUNTED_KEYS``), and a row whose revision passes
fails as stale. On this table's reports it gave OPEN for the three rows;
with a pending list that lacked the compact derivative's row it failed on
that revision, as it must.

Power check run again (signoff 1.6d, commit e9638c0)
-----------------------------------------------------

The power check alone (``signoff run ... --only power``, four cores each,
the three side by side) was run again on the layouts of commit e9638c0,
which are those of the fixes' recording runs. It passes all three again
and still reads the SRAMs from the independent duties of their enable
pins:

.. code-block:: text

   revision               power_mw  macro_power_mw
   seamark_dhc_compact       28.85            8.18
   seamark_dhc_x16           24.06            4.62
   seamark_dhc_x16_mbist     24.90            4.60

The figures are those of the rows in ``signoff/pending``, so the three
rows stay open with the reason that starts with 'tool:'. The counted
figures were not run again.
