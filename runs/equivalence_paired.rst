Register-by-register equivalence
================================

The second stepping is to be accepted on a proof that its netlist equals the
frozen RTL register for register, with scan enable held at 0. Until commit
6f216d3 the project's proof of the placed netlist left the registers free
(mode ``replace``), because the paired proof did not close, and sign-off's
``rtl`` check rested 26 compare points on random cycles:

.. code-block:: text

   undecided registers u_diff.second_bin[0]  ... u_diff.second_bin[19]
   undecided registers u_histogram.u_pass.last_step[0], last_step[1]
   undecided registers u_histogram.u_pass.zero_bin[1] ... zero_bin[4]

The paired proof of the synthesized netlist ended the same way:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers
   u_histogram.g_bank[0].u_bank.u_sram.u_macro.A_ADDR[8] differs, with
   registers that no name pairs
   not decided: _6693_[2]:data (611 gates over 31 inputs and registers) ...

Diagnosis
---------

The undecided points are the two 31-input bin counts (``second_bin`` from the
thermometer, ``zero_bin`` from the edges). Taken alone, each count proved
paired in under a second, also the exact gate cone cut out of the full
netlist, and the difference unit synthesized alone proved in 16 s. So the
counts were not hard in themselves. Attempts on the whole design, each read
from the checker's report:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - proof setup: step budget raised, strict mode named, hints left out,
       clock gates taken as enables, a larger certificate budget
     - the same 14 undecided points and the same SRAM pin
   * - synthesis without the rewrites that are hardest to prove
     - 9 undecided points, the same SRAM pin
   * - RTL trial: stage one registers four partial counts per lane
     - no undecided point, but 1,186 compare points differ under the
       pairs of names
   * - the same trial, one sweep that lists the points left
     - suspect ``u_histogram.clearing`` (``sg13g2_dfrbpq_1``), "may have to
       be the golden's" register

``clearing`` resets to 1. The kit's only flip-flop with a set pin is the scan
cell ``sg13g2_sdfbbp_1``, which synthesis does not take for a plain register,
so it built every register that resets to 1 from a flip-flop that resets to 0
holding the complement (232 bits). Such a register pairs by name with an RTL
register of the opposite value, and every cone that reads it, the SRAM
address among them, then differs under the pairing. The undecided counts were
a side effect: with the complement registers fixed, they close without any
change to the difference unit. Allowing either polarity in the proof needs
plain controls, which the test-mode reset selection does not give
(``REJECTED: candidate-controls-not-plain`` at ``u_defect_fifo.out_data``).

Fix
---

The RTL now stores each configuration word relative to its reset value, and
the clear flag, the edge-order flag and the synchronizer likewise, so that
every flip-flop resets to 0 (commit 6f216d3). The ports and the register read
values are unchanged, and the testbench gives the same figures.

.. list-table::
   :header-rows: 1

   * - netlist
     - before
     - after
   * - synthesized, paired
     - inconclusive, 14 undecided
     - equivalent, 1 min
   * - placed (CI), paired
     - not run (mode ``replace`` passed)
     - equivalent, 11 s, 7,528 registers paired, 3,536 compare points
   * - logic cells after synthesis
     - 24,278
     - 24,414

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode strict, register by register, assuming inputs held at constants:
   scan_en=0, test_mode=0; control_rule: off

The placed figures are from ``make equivalence`` on commit e82d5da. The proof
runs on the placed netlist in CI and on the final netlist in ``make signoff``
(``equivalence_final``). It assumes no glitch on clocks and resets, as before.
