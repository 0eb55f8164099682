Speed grade 150 MHz with spare cells: handshakes, layout and closure
===================================================================

The grade was laid out again from synthesis with its own RTL patch and 27
spare clusters (specification, "Spares and the grade's first metal
stepping"). The figures below are the flow's own, on a build of commit
65b74f2 (``make g150_final g150_own_checks g150_classes handoff_g150
handoff_check_g150``), unless a line names sign-off; a clean checkout of
bcc3aa2 built the same final DEF and netlists byte for byte.

Cause
-----

The release 1.2 layout met sign-off with +0.138 ns on ``dfr_valid`` into
``dfr_ready``, but the hand-off's flat timing (the router's extraction,
slow capacitance times 1.12) read +0.001 ns on it. The path ran from the
pin at the east end through the accept, the credit sum and its compare
into the ``dfr_ready`` flop, which the placer had left about 1,400 um away
beside the table and the defect FIFO. Moving the flop does not help: the
third region trial of the previous layout (run record "Speed grade
150 MHz: layout and closure") took the same path to +0.097 ns in the flow
and lost elsewhere.

Attempts
--------

Each attempt was built to the hand-off's flat timing, whose worst path and
slack at the slow corner are below.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - change
     - flat setup
     - worst path after it
   * - ``dfr_ready`` from registers, one more FIFO place
     - +0.060 ns
     - ``def_ready`` into the FIFO's count ``stored[3]``: the count's adder
       took the pop as its input
   * - the FIFO's count and full flag chosen by ``def_ready`` last
     - +0.087 ns
     - ``def_ready`` into an entry's clock gate enable
   * - entry writes on every push, head select on a non-empty store
     - +0.113 ns (+0.095 ns on the next build)
     - ``pix_valid`` into ``u_input.pix_ready`` and the beat count's top
       bits, and ``u_diff.first_thermometer`` on long wires; repair at the
       unscaled extraction could not see the scaled 0.035 ns
   * - the input stage's count a cycle late, next states chosen by
       ``pix_valid`` last; routed repair on scaled capacitance; stack
       corners at half density; port nets fixed
     - +0.128 ns
     - an inner path; ``def_ready`` into the FIFO's write pointer keeps
       +0.270 ns in the flow

The third build also failed its global route once (one gcell edge at the
east stack's inner corner, 1,879 to 1,886 um by 353 to 360 um, vertical,
capacity 15 and usage 16, after repair), which the half-density corners
cured, and a repair after the clock tree joined ``reg_rst_n``'s two
synchronizer flops straight to the pin, which sign-off's ``electrical``
check refused; the fixed port nets cured that.

Path classes
------------

``make g150_classes`` on the final build, setup at the slow corner and
hold at the fast corner in ns, against the release 1.2 layout's final
column (run record "Speed grade 150 MHz: layout and closure").

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - clock tree
     - routed
     - final
     - final hold
     - release 1.2 final
   * - SRAM read
     - -0.820
     - +0.463
     - +0.445
     - +0.445
     - +1.550
     - +0.358
   * - into the SRAMs
     - +0.692
     - +0.263
     - +0.473
     - +0.473
     - +0.385
     - +0.525
   * - increment and forward
     - +0.733
     - +1.235
     - +1.359
     - +1.359
     - +0.133
     - +1.450
   * - stall to ``pix_ready``
     - +1.038
     - +0.853
     - +1.030
     - +1.028
     - +0.230
     - +1.067
   * - table lookup
     - +2.524
     - +2.409
     - +2.686
     - +2.686
     - +0.202
     - +2.416
   * - register read
     - -0.342
     - +0.429
     - +1.245
     - +1.241
     - +0.327
     - +1.077
   * - reset release
     - +1.746
     - +0.930
     - +1.408
     - +1.407
     - +0.118
     - +1.286
   * - wide-bus inputs
     - +0.303
     - +0.170
     - +0.270
     - +0.270
     - +0.117
     - +0.014
   * - wide-bus outputs
     - +1.287
     - +1.095
     - +1.243
     - +1.243
     - +0.120
     - +1.228
   * - returning bus in
     - +0.435
     - +0.420
     - +0.782
     - +0.775
     - +0.130
     - +0.084
   * - returning bus out
     - +0.597
     - +0.414
     - +0.977
     - +0.975
     - +0.259
     - +0.889
   * - all paths
     - -0.820
     - +0.170
     - +0.265
     - +0.270
     - +0.088
     - +0.014

The placed column has ideal clocks, so the SRAM read and the register read
show their lead and crossing bound only after the tree. The routed repair
read setup +0.177 ns and fast hold +0.052 ns on the scaled capacitance
before its first round, so it ran none (``build/g150/flow/repair``).

Spares and hand-off
-------------------

The floorplan check reports 513 spare cells of 6,026 um², utilization
53.45% with them and 53.29% without, and 27 spare flops left off the
chains. The spare check (``make GRADE=150 check_spares``) passes: 27
clusters, each of its 14 gates and flop with four low ties and one high
tie, every input tied, farthest logic cell 760 to 804 um from a spare of
its kind, always at the far end of an SRAM channel. ``make
GRADE=150 check_spares_bad`` rejects a copy without one cluster's NAND2
cells and with one input moved to a logic net.

The hand-off views read back at the slow corner: flat setup +0.128 ns
(input ports +0.239 ns, output ports +1.103 ns), hold +0.307 ns; at the
fast corner hold +0.086 ns. On the same netlist, parasitics and hand-off
SDC, the returning handshake reads +0.751 ns from ``dfr_valid`` (into
``last_accept``), +0.738 ns from ``dfr_data`` and +0.990 ns from the
``dfr_ready`` flop to its pin, against +0.001 ns on release 1.2.

Layout
------

.. image:: routed_150.png

The spare clusters sit in the south band, over the center column and at
the four channel mouths; the picture leaves fill out.
