Hand-off views and their read-back
==================================

``make handoff_base`` builds the views of ``seamark_dhc`` from the final
database, DEF, netlist, SPEF and GDS in ``build/final/``, and
``make handoff_eco`` those of ``seamark_dhc_eco`` from ``build/eco/final/``,
each into ``build/handoff/<revision>/``. ``make handoff_check_base`` (and
``_eco``) reads every view back, and ``make handoff_check_bad`` shows that the
checks reject broken views. Both revisions were built and checked with 4
threads on the routed databases of 20 December (the ECO as it then stood).

.. list-table::
   :header-rows: 1

   * - target
     - run time
     - result
   * - ``handoff_base``
     - 33 s
     - 11 views (LEF 1 s, each SPEF 5 s, SDC 8 s, each Liberty 4 s)
   * - ``handoff_check_base``
     - 113 s
     - passed (views 1 s, flat timing 13 to 17 s a corner, model 1 s, project SDC 19 to 24 s)
   * - ``handoff_check_bad``
     - 13 s
     - all three broken views rejected
   * - ``pin_table_base``
     - 1 s
     - ``runs/pins_seamark_dhc.rst``
   * - ``handoff_eco``
     - 28 s
     - 11 views
   * - ``handoff_check_eco``
     - 106 s
     - passed

Parasitics
----------

The platform's ``rcx_patterns.rules`` is a link to ``IHP_rcx_patterns.rules``,
which holds a single model (``DensityModel 0``). The extractor chooses a
model by its index (``define_process_corner -ext_model_index``), so every
index but 0 is empty here and a corner extraction would repeat the nominal
one. Each corner's SPEF is therefore the revision's nominal extraction with
every capacitance scaled, as sign-off scales it: 1.12 at slow, 1.0 at typical
and 0.88 at fast. Resistance is nominal at all three. ``flow/handoff_spef.py``
refuses rules that hold more than one model. The router's extraction gives
382.0 pF in all, 2.4% above the 373.1 pF of sign-off's own extraction of the
same layout.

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
     - 1.862 ns
     - 1.169 ns
     - 0.786 ns
     - ``u_table.g_segment[3].g_gray[1].result_bright[3]``
   * - ``reg_clk``
     - 0.792 ns
     - 0.498 ns
     - 0.330 ns
     - ``u_reg_if.hold_wdata[15]``

With the netlist and each corner's SPEF, the hand-off SDC gives the same worst
slack as the project's own SDC within 5 ps (hold at fast 0.017 against
0.013 ns, setup at slow 1.485 ns for both). ``check_setup`` is clean, and the
two resets are the only inputs without an input delay, bounded by their
``set_max_delay``.

Liberty models
--------------

Each model is written in its own session with one corner loaded, from the
hand-off SDC without ``set_driving_cell``. The router puts the SDC's 5%
derates into the setup and hold arcs but not into the clock-to-output arcs: at
slow, ``pix_valid`` has a setup arc of 0.964 ns with the derates and 0.767 ns
without (the value that OpenSTA's own model also gives), while
``clk`` to ``def_data[0]`` is 2.370 ns either way. The clock pins carry the
internal latency as clock-tree paths:

.. list-table::
   :header-rows: 1

   * - clock pin
     - slow
     - typ
     - fast
   * - ``clk``, earliest and latest sink
     - 0.747 to 1.925 ns
     - 0.469 to 1.213 ns
     - 0.317 to 0.822 ns
   * - ``reg_clk``
     - 0.653 to 0.688 ns
     - 0.418 to 0.444 ns
     - 0.284 to 0.302 ns

The earliest ``clk`` sinks are the SRAMs, whose branch leads the registers by
design.

Read-back
---------

The LEF and the three models are read into OpenROAD against the DEF. All 323
pins are present with the DEF's direction, and the 321 signal pins have the
DEF's layer and box (226 on Metal2, 95 on Metal3). The outline is
2,581.44 x 1,443.96 um and the obstructions cover Metal1 to TopMetal1. Each
model has the same 321 pins, 184 setup and 182 hold arc sets and 266
clock-to-output arcs, with a check arc on every data input and a
clock-to-output arc on every output.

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
     - 1.830 / 1.809
     - 0.251 / 0.224
     - 3.039 / 3.063
     - 0.542 / 0.566
   * - typ
     - 2.964 / 2.947
     - 0.114 / 0.094
     - 3.744 / 3.765
     - 0.315 / 0.332
   * - fast
     - 3.584 / 3.570
     - 0.032 / 0.017
     - 4.148 / 4.164
     - 0.190 / 0.203

The model reads up to 27 ps better than the flat netlist at the inputs and up
to 25 ps worse at the outputs, at both revisions. At the top level the resets
show as unconstrained endpoints: the model has only a release check for them
and no arc for the asynchronous assertion, which is bounded inside the block.

``handoff_check_bad`` gives the checks a LEF and a slow Liberty model cut in
half and an SDC with one extra line for a port that does not exist:

::

   Error: ERROR (LEFPARS-1): Lef parser has encountered an error in file build/handoff/seamark_dhc/work/bad/seamark_dhc.lef at line 2418, on token ;.
   the views check rejected the truncated lef file, as it must
   Error: handoff_check_views.tcl, 172 STA-0164
   the views check rejected the truncated liberty file, as it must
   Warning 366: seamark_dhc.sdc line 85, port 'pix_stall' not found.
   FAIL warnings while reading build/handoff/seamark_dhc/work/bad/seamark_dhc.sdc
   the SDC check rejected the SDC that names a missing port, as it must

By hand, a LEF with the ``clk`` pin moved by 4.8 um also failed the views
check, and an SDC that the timer read only in part failed the flat check on
133 outputs without an output delay.

Not checked
-----------

The GDS is a copy of the one that sign-off's DRC and LVS passed and is not
read back here. The LEF's antenna figures and the shape of its obstructions
are not compared with anything, and the abstract has not been used by a
router at a top level. The models' pulse-width, period, slew and capacitance
limits are not compared with the flat netlist, and they hold no power data.
The views are of functional mode only: scan shift has no hand-off SDC or
model. The corner SPEFs are scaled, not extracted, so they hold no corner
differences between layers.
