Hand-off views and their read-back
==================================

``make handoff_base`` builds the views of ``seamark_dhc`` from the final
database, DEF, netlist, SPEF and GDS in ``build/final/``, and
``make handoff_eco`` those of ``seamark_dhc_eco`` from ``build/eco/final/``,
each into ``build/handoff/<revision>/``. ``make handoff_check_base`` (and
``_eco``) reads every view back, and ``make handoff_check_bad`` shows that the
checks reject broken views. Both revisions were built and checked with 4
threads, the base on the layout that the flow built at commit 6d63689 (RTL of
commit 6f216d3) and the ECO by the scripts of commit 92aaeac on that layout.
The run times add up the steps in each revision's ``runtime.txt``.
``handoff_check_bad`` writes no run time, so its time is taken from the times
of its files.

.. list-table::
   :header-rows: 1

   * - target
     - run time
     - result
   * - ``handoff_base``
     - 30 s
     - 11 views (LEF 1 s, each SPEF 3 to 5 s, SDC 8 s, each Liberty 3 s)
   * - ``handoff_check_base``
     - 110 s
     - passed (views 2 s, flat timing 14 to 15 s a corner, model 1 s at most, project SDC 19 to 23 s)
   * - ``handoff_check_bad``
     - 12 s
     - all three broken views rejected
   * - ``pin_table_base``
     - not timed in this run
     - ``runs/pins_seamark_dhc.rst``
   * - ``handoff_eco``
     - 28 s
     - 11 views
   * - ``handoff_check_eco``
     - 122 s
     - passed (flat timing 15 to 17 s a corner, project SDC 23 to 25 s)

Parasitics
----------

The platform's ``rcx_patterns.rules`` is a link to ``IHP_rcx_patterns.rules``,
which holds a single model (``DensityModel 0``). The extractor chooses a
model by its index (``define_process_corner -ext_model_index``), so every
index but 0 is empty here and a corner extraction would repeat the nominal
one. Each corner's SPEF is therefore the revision's nominal extraction with
every capacitance scaled, as sign-off scales it: 1.12 at slow, 1.0 at typical
and 0.88 at fast. Resistance is nominal at all three. ``flow/handoff_spef.py``
refuses rules that hold more than one model.

The total capacitance of every ``*D_NET`` was added up in the router's SPEF
and in sign-off's typical one, both in units of 1 pF. The router's extraction of
the base (``build/final/seamark_dhc.spef``) gives 397.8 pF in all, 2.1% above
the 389.8 pF of sign-off's own typical extraction of the same layout, which is
also the wire capacitance in sign-off's report. The ECO gives 403.9 pF against
sign-off's 395.7 pF, again 2.1% above. Sign-off's slow and fast SPEF files
hold the typical values with a capacitance unit of 1.12 and 0.88 pF.

Constraints
-----------

``flow/handoff_sdc.tcl`` inlines ``common.sdc`` and replaces each
``at_mean_arrival`` with the register that it picks on this layout with all
three corners loaded, so the SDC sources nothing. The mean arrivals are
written beside the budgets:

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typ
     - fast
     - reference register
   * - ``clk``
     - 1.848 ns
     - 1.147 ns
     - 0.752 ns
     - ``u_histogram.u_scheduler.g_held[2].count[2]``
   * - ``reg_clk``
     - 0.802 ns
     - 0.504 ns
     - 0.334 ns
     - ``u_reg_if.reg_rdata[10]``

The ECO picks the same registers and the same arrivals, except 1.849 ns for
``clk`` at slow.

With the netlist and each corner's SPEF, the hand-off SDC gives the same worst
slack as the project's own SDC within 3 ps for the base (hold at fast 0.049
against 0.052 ns, setup at slow 1.339 ns for both) and within 4 ps for the ECO
(setup at slow 0.784 against 0.787 ns, output hold at fast without the derates
0.180 against 0.176 ns). ``check_setup`` is clean, and the two resets are the
only inputs without an input delay, bounded by their ``set_max_delay``.

Liberty models
--------------

Each model is written in its own session with one corner loaded, from the
hand-off SDC without ``set_driving_cell``. The router puts the SDC's 5%
derates into the setup and hold arcs but not into the clock-to-output arcs,
which is why the read-back below compares the outputs without derates. In the
base's slow model the setup arc of ``pix_valid`` starts at 1.080 ns and
``clk`` to ``def_data[0]`` at 2.208 ns (first entry of each rise table). No
model without the derates was written on this layout, so the same arcs
without them are not given here. The clock pins carry the internal latency as
clock-tree paths:

.. list-table::
   :header-rows: 1

   * - clock pin
     - slow
     - typ
     - fast
   * - ``clk``, earliest and latest sink
     - 0.749 to 1.879 ns
     - 0.471 to 1.169 ns
     - 0.318 to 0.772 ns
   * - ``reg_clk``
     - 0.666 to 0.707 ns
     - 0.425 to 0.451 ns
     - 0.287 to 0.307 ns

The earliest ``clk`` sinks are the SRAMs, whose branch leads the registers by
design. The ECO's models give the same ranges within 3 ps.

Read-back
---------

The LEF and the three models are read into OpenROAD against the DEF. All 323
pins are present with the DEF's direction, and the 321 signal pins have the
DEF's layer and box (226 on Metal2, 95 on Metal3). The outline is
2,581.44 x 1,443.96 um and the obstructions cover Metal1 to TopMetal1. Each
model has the same 321 pins, 184 setup and 182 hold arc sets and 266
clock-to-output arcs, with a check arc on every data input and a
clock-to-output arc on every output. The ECO's views give exactly these
counts. Its LEF macro and Liberty cell keep the name ``seamark_dhc``.

A top level with one instance of the block is then timed with each model, its
budgets moved from the reference register to the ``clk`` pin by the mean
arrival. It must meet them, and its port slack must stay within 0.05 ns of the
flat netlist's (inputs with the derates, outputs without, because only the
check arcs carry them). Base revision, worst port slack in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup, model / flat
     - input hold
     - output setup (nominal)
     - output hold (nominal)
   * - slow
     - 1.713 / 1.691
     - 0.311 / 0.288
     - 3.148 / 3.173
     - 0.471 / 0.491
   * - typ
     - 2.871 / 2.856
     - 0.155 / 0.134
     - 3.792 / 3.809
     - 0.274 / 0.291
   * - fast
     - 3.509 / 3.501
     - 0.066 / 0.049
     - 4.160 / 4.171
     - 0.164 / 0.180

Second stepping (``seamark_dhc_eco``), worst port slack in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup, model / flat
     - input hold
     - output setup (nominal)
     - output hold (nominal)
   * - slow
     - 0.810 / 0.784
     - 0.312 / 0.288
     - 2.821 / 2.846
     - 0.477 / 0.497
   * - typ
     - 1.967 / 1.948
     - 0.155 / 0.134
     - 3.229 / 3.247
     - 0.277 / 0.295
   * - fast
     - 2.599 / 2.588
     - 0.066 / 0.049
     - 3.462 / 3.473
     - 0.164 / 0.180

The ECO's inputs have about 0.9 ns less setup slack than the base's because
its own constraints give the four wide buses 4.2 ns instead of 3.3 ns. The
model reads better than the flat netlist at the inputs, by up to 23 ps at the
base and 26 ps at the ECO, and up to 25 ps worse at the outputs at both
revisions. At the top level the resets show as unconstrained endpoints: the
model has only a release check for them and no arc for the asynchronous
assertion, which is bounded inside the block.

``handoff_check_bad`` gives the checks a LEF and a slow Liberty model cut in
half and an SDC with one extra line for a port that does not exist:

::

   [WARNING ODB-0219] Error: ERROR (LEFPARS-1): Lef parser has encountered an error in file build/handoff/seamark_dhc/work/bad/seamark_dhc.lef at line 2465, on token ;.
   Error: handoff_check_views.tcl, 42 ODB-0292
   the views check rejected the truncated lef file, as it must
   Error: handoff_check_views.tcl, 172 STA-0164
   the views check rejected the truncated liberty file, as it must
   Warning 366: seamark_dhc.sdc line 85, port 'pix_stall' not found.
   FAIL warnings while reading build/handoff/seamark_dhc/work/bad/seamark_dhc.sdc
   the SDC check rejected the SDC that names a missing port, as it must

On the earlier layout, a LEF with the ``clk`` pin moved by 4.8 um also failed
the views check when tried by hand, and an SDC that the timer read only in
part failed the flat check on 133 outputs without an output delay. Neither
case was repeated on this layout.

Not checked
-----------

Each revision's GDS is a copy of the one that sign-off's DRC and LVS passed
(the same SHA-256 as in sign-off's report) and is not read back here. The
LEF's antenna figures and the shape of its obstructions are not compared with
anything, and the abstract has not been used by a router at a top level. The
models' pulse-width, period, slew and capacitance limits are not compared with
the flat netlist, and they hold no power data.
The views are of functional mode only: scan shift has no hand-off SDC or
model. The corner SPEFs are scaled, not extracted, so they hold no corner
differences between layers.

Third revision
--------------

``make handoff handoff_check`` on the clean checkout of release 1.1
(commit 6d828f4) built and read back the views of all three revisions in
674 s after ``make signoff``, 4 threads a step. The third revision's views
(``build/handoff/seamark_dhc_floor/``) took 1 s for the LEF, 5 to 7 s for
each SPEF, 10 s for the SDC and 4 s for each Liberty model. The read-back
found the LEF and Liberty in agreement with the DEF (323 pins, outline
2,581.44 x 1,443.96 um, the cell again named ``seamark_dhc``), and the
Liberty model within 0.026 ns of flat timing at every port slack, at all
three corners. Flat timing of the netlist with the hand-off SDC and the
scaled SPEF gave, with derates, setup +0.445 ns and hold +0.283 ns at the
slow corner and setup +2.59 ns and hold +0.049 ns at the fast corner; the
project's own SDC gave the same within 3 ps. Its pin table equals the
second stepping's but for the file names (``pins_seamark_dhc_floor.rst``).

Speed grade 150 MHz
-------------------

``make handoff_check_g150`` built and read back the speed grade's views
(``build/handoff/seamark_dhc_150/``) from the layout that the scripts of
commit 16668a1 build, which the recording run on 3eca08d rebuilt exactly
(the same DEF and netlist), 4 threads a step. The views took 35 s (LEF
under 1 s, 4 to 6 s for each SPEF, 8 s for the SDC, 4 s for each Liberty
model) and the read-back 204 s (flat timing 26 to 27 s a corner, the
project's SDC 37 to 41 s). The LEF and Liberty agree with the DEF (323
pins, the outline of the base, the cell named ``seamark_dhc``), and the
Liberty model is within 0.028 ns of flat timing at every port slack, at
all three corners:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup, model and flat
     - input hold
     - output setup, without derates
     - output hold, without derates
   * - slow
     - +0.028, +0.001 ns
     - +0.333, +0.332 ns
     - +0.997, +1.025 ns
     - +0.529, +0.551 ns
   * - typical
     - +0.850, +0.829 ns
     - +0.182, +0.176 ns
     - +1.489, +1.510 ns
     - +0.314, +0.332 ns
   * - fast
     - +1.331, +1.315 ns
     - +0.096, +0.095 ns
     - +1.761, +1.777 ns
     - +0.187, +0.202 ns

Flat timing of the netlist with the hand-off SDC and the scaled SPEF gave
setup +0.001 ns at the slow corner, on ``dfr_valid`` into ``dfr_ready``,
and hold +0.095 ns at the fast corner; the project's own SDC gave +0.002
and +0.095 ns. Sign-off reads the same path at +0.138 ns, because its own
extraction gives less capacitance than the router's (2.1% less on the
base), and the path runs about 1,400 um from the east end of the south
edge. A chip-level timing run on these views therefore sees almost no
setup margin on the returning bus's handshake; it is met, and listed as a
thin margin in the README.

Release 1.2
-----------

``make handoff handoff_check`` on the clean checkout of release 1.2
(commit 41b85c2), after its ``make signoff`` run, built and read back the
views of all four revisions in 530 s, 4 threads a step, one step at a time:
24 to 28 s of views and 101 to 110 s of read-back a revision. The speed
grade's figures equal the table above at every corner, and its flat slow
setup is again +0.001 ns. Each Liberty model is written in a session with
only its own corner's libraries and SPEF loaded (``flow/handoff_liberty.tcl``),
so that the fast model cannot take the slow corner's delays; the read-back
shows it: the fast model's output hold (+0.187 ns without derates) lies
within 0.015 ns of flat timing at the fast corner (+0.202 ns), and 0.342 ns
below the slow model's (+0.529 ns).

Speed grade with spares and its metal stepping
----------------------------------------------

``make handoff_g150 handoff_check_g150 handoff_m1 handoff_check_m1`` on a
build of commit bcc3aa2 read back both levels' views. The flat timing of
the grade's netlist with the hand-off SDC and the scaled SPEF gives setup
+0.128 ns at the slow corner (input ports +0.239 ns, output ports
+1.103 ns) and hold +0.086 ns at the fast corner, against +0.001 ns and
+0.095 ns for release 1.2's grade. The returning handshake reads +0.751 ns
from ``dfr_valid``, +0.738 ns from ``dfr_data`` and +0.990 ns from the
``dfr_ready`` flop to its pin. The slow Liberty model gives setup
+0.266 ns and output hold +0.253 ns. The stepping's flat figures with
the hand-off SDC equal the grade's at all three corners, and its models and
the project SDC's figures lie within 0.005 ns of them, since its change
lies behind the port's read data register in ``reg_clk``; its views took
182 s with the read-back.

Release 1.3
-----------

``make handoff handoff_check`` on the clean checkout of release 1.3
(commit 43e6aa2), after its ``make signoff`` run, built and read back the
views of all five revisions in 621 s, 4 threads a step, one step at a
time. The grade's and the stepping's flat slow setup is +0.128 ns and
fast hold +0.086 ns, as in the build above; the 120 MHz revisions read
+1.339, +0.784 and +0.445 ns of flat slow setup.

Compact derivative
------------------

``make handoff_compact handoff_check_compact`` on the clean checkout of
commit bcb6c32, after its recording run, built and read back the
derivative's views in 138 s. Worst slack in ns with the hand-off SDC and
the scaled SPEF (inputs with the derates, outputs without):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, flat
     - hold, flat
     - input setup, model / flat
     - input hold, model / flat
   * - slow
     - 0.715
     - 0.277
     - 1.729 / 1.702
     - 0.325 / 0.315
   * - typ
     - 2.547
     - 0.160
     - 2.573 / 2.547
     - 0.175 / 0.164
   * - fast
     - 3.021
     - 0.084
     - 3.043 / 3.021
     - 0.093 / 0.086

The worst flat path at the slow corner lies inside the block (+0.715 ns,
against sign-off's +0.881 ns, whose slow parasitics are its own
extraction's); the ports keep over 1.7 ns. The models lie within 0.032 ns
of flat timing at every port. The LEF gives the derivative's outline,
2,311.68 x 1,288.98 um, and its 321 signal pins on Metal2 and Metal3.

Release 1.4
-----------

``make handoff handoff_check`` on the clean checkout of release 1.4
(commit 2552694), after its ``make signoff`` run, built and read back the
views of all six revisions in 673 s, 4 threads a step, one step at a time.
The flat slow setup is +1.339, +0.784 and +0.445 ns for the 120 MHz
revisions, +0.128 ns for the grade and its stepping, and +0.715 ns for the
compact derivative, whose figures equal those of the build of bcb6c32
above.

512x16 derivative
-----------------

``make handoff handoff_check`` on the clean checkout of release 1.5 (commit
df519cf), after its ``make signoff`` run, built and read back the
derivative's views with the others'; its Liberty models name the 512x16
SRAM's views. Worst slack in ns with the hand-off SDC and the scaled SPEF
(inputs with the derates, outputs without):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, flat
     - hold, flat
     - input setup, model / flat
     - input hold, model / flat
   * - slow
     - 1.569
     - 0.288
     - 1.829 / 1.800
     - 0.318 / 0.306
   * - typ
     - 2.615
     - 0.166
     - 2.639 / 2.615
     - 0.180 / 0.172
   * - fast
     - 3.063
     - 0.087
     - 3.082 / 3.063
     - 0.100 / 0.093

The worst flat path at the slow corner lies inside the block (+1.569 ns,
against sign-off's +1.806 ns, whose slow parasitics are its own
extraction's); the input ports keep +1.800 ns and the output ports
+2.763 ns. The models lie within 0.035 ns of flat timing at every port. The
LEF gives the derivative's outline, 1,979.52 x 1,164.24 um, and its 321
signal pins on Metal2 and Metal3.

Release 1.5
-----------

``make handoff handoff_check`` on the clean checkout of release 1.5 (commit
df519cf), after its ``make signoff`` run, built and read back the views of
all seven revisions in 691 s, 4 threads a step, one step at a time. The
flat slow setup is +1.339, +0.784 and +0.445 ns for the 120 MHz revisions,
+0.128 ns for the grade and its stepping, +0.715 ns for the compact
derivative, as in release 1.4, and +1.569 ns for the 512x16 derivative.

Memory test revision of the 512x16 derivative
---------------------------------------------

``make handoff handoff_check`` on the clean checkout of release 1.6 (commit
202093a), after its ``make signoff`` run, built and read back the memory
test revision's views with the others'; its Liberty models name the 512x16
SRAM's views. Worst slack in ns with the hand-off SDC and the scaled SPEF
(inputs with the derates, outputs without):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, flat
     - hold, flat
     - input setup, model / flat
     - input hold, model / flat
   * - slow
     - 1.409
     - 0.301
     - 1.748 / 1.717
     - 0.363 / 0.350
   * - typ
     - 2.590
     - 0.181
     - 2.617 / 2.590
     - 0.189 / 0.181
   * - fast
     - 3.070
     - 0.088
     - 3.090 / 3.070
     - 0.094 / 0.088

The worst flat path at the slow corner lies inside the block (+1.409 ns,
against sign-off's +1.627 ns on its own extraction); the input ports keep
+1.717 ns and the output ports +2.932 ns. The models lie within 0.038 ns of
flat timing at every port. The LEF gives the derivative's outline,
1,979.52 x 1,164.24 um, and its 321 signal pins on Metal2 and Metal3, the
same as the derivative's.

Release 1.6
-----------

``make handoff handoff_check`` on the clean checkout of release 1.6 (commit
202093a), after its ``make signoff`` run, built and read back the views of
all eight revisions in 771 s, 4 threads a step, one step at a time. The
flat slow setup of the seven earlier revisions is as in release 1.5, and
+1.409 ns for the memory test revision.

Power recovery revision of the 512x16 derivative
------------------------------------------------

``make handoff_x16lp handoff_check_x16lp`` on the build of commit f3d4729,
whose final DEF and netlist the recording run on a clean checkout of
a747c05 repeated byte for byte, built and read back the power recovery
revision's views; its Liberty models name the 512x16 SRAM's views and the
cell is named ``seamark_dhc``. Worst slack in ns with the hand-off SDC and
the scaled SPEF (inputs with the derates, outputs without):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, flat
     - hold, flat
     - input setup, model / flat
     - input hold, model / flat
   * - slow
     - 1.084
     - 0.320
     - 1.406 / 1.363
     - 0.355 / 0.340
   * - typ
     - 2.333
     - 0.181
     - 2.368 / 2.333
     - 0.195 / 0.184
   * - fast
     - 2.882
     - 0.094
     - 2.911 / 2.882
     - 0.103 / 0.095

The worst flat path at the slow corner lies inside the block (+1.084 ns,
against sign-off's +1.216 ns on its own extraction); the input ports keep
+1.363 ns and the output ports +2.499 ns. The models lie within 0.046 ns
of flat timing at every port. The LEF gives the derivative's outline,
1,979.52 x 1,164.24 um, and its 321 signal pins on Metal2 (226) and Metal3
(95), the same as the derivative's. The views of the eight earlier
revisions were not built again for release 1.7: their final layouts are
byte for byte release 1.6's, whose views are recorded above.

Views of the four revisions with the fixes
------------------------------------------

``make handoff_check_floor handoff_check_m1 handoff_check_compact
handoff_check_x16lp`` built and read back the views of the third revision,
the grade's stepping, the compact derivative and the power recovery
revision from the layouts of their recording runs with the fixes (working
tree of commit 05b5628), one revision after another, 4 threads a step.
Every view was read back, and each LEF gives the outline and pins of the
revision before the fixes. Worst slack in ns with the hand-off SDC and the
scaled SPEF:

.. list-table::
   :header-rows: 1

   * - revision
     - setup, flat, slow
     - hold, flat, fast
     - input setup, slow, model / flat
     - largest model-to-flat difference at a port
   * - ``seamark_dhc_floor``
     - 1.324
     - 0.065
     - 1.417 / 1.399
     - 0.018
   * - ``seamark_dhc_150_m1``
     - 0.119
     - 0.076
     - 0.205 / 0.180
     - 0.025
   * - ``seamark_dhc_compact``
     - 1.293
     - 0.082
     - 1.479 / 1.443
     - 0.037
   * - ``seamark_dhc_x16_lp``
     - 1.471
     - 0.083
     - 1.548 / 1.502
     - 0.047

The stepping's worst flat path at the slow corner lies inside the block
(+0.119 ns; the check's log names only the port paths); its thinnest input
is ``def_ready`` into the defect FIFO's count (+0.180 ns), through the
output stream's count that the fixes restructured. The views of the other five revisions were not built again: their
layouts are release 1.7's.
