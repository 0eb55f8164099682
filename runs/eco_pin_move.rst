Pin ECO: the returning bus at the east end, 4.2 ns budgets
==========================================================

The second stepping moves ``dfr_valid``, ``dfr_ready`` and ``dfr_data[55:0]``
to the east end of the south edge in mirrored order and raises every wide
bus's budget to 4.2 ns. The ECO runs on the base's routed database
(``build/final/seamark_dhc.odb``) with ``make eco_final eco_gds`` (4 threads).

Budgets alone
-------------

On the base layout, with the base's extraction and ``eco/func.sdc``, the
4.2 ns budgets leave every port path positive. The worst is ``pix_valid`` into
``u_input.beat_count[11]`` at +0.954 ns (slow corner), and the worst
``dfr`` path +1.142 ns. No other bus needs repair, so the ECO changes only the
moved bus.

Moving the pins
---------------

The pins keep the base's layer, size and 4.80 um pitch, and end one pitch
inside the core's east edge:

::

    Returning bus: 58 pins on Metal2 from 2292.96 to 2566.56 um, pitch 4.80 um
    Port buffers moved: 58, with 1 antenna diodes

Each port buffer (``sg13g2_dlygate4sd3_1`` on the data bits, from the base's
hold repair, ``sg13g2_buf_2`` on ``dfr_valid``, ``sg13g2_buf_1`` on
``dfr_ready``) moves into the first row over its pin. The capture flops stay
at x = 1,409 to 1,677 um, so the data nets grow by 0.6 to 1.15 mm, and
``dfr_valid`` and ``dfr_ready`` by about 1.7 mm to their logic at
(1,120, 290) um. With only the buffers moved, placement estimates gave
-0.635 ns on ``dfr_valid`` into ``u_classifier.beat_count[11]``: its
``sg13g2_buf_2`` drove the whole 1.7 mm (1.07 ns in the next gate).

Neither repair command served as it was. ``repair_timing`` leaves port
buffers alone; without ``-few_cells`` it resized 902 cells over the whole
design, and with it it changed nothing. ``repair_design -max_wire_length``
buffered 468 nets, most of them far from the bus. The ECO therefore places its own repeater chains
with ``insert_buffer -location``: the first beside the driver, then one every
``ECO_REPEATER_SPACING`` on the straight line to the loads.

.. list-table:: Extracted slack of the flow at the slow corner, ``func``
   :header-rows: 1

   * - run
     - repeaters
     - ``dfr_valid`` path
     - note
   * - ``sg13g2_buf_4`` every 400 um
     - 161
     - +0.051 ns
     - the port net still ran 1.68 mm to an antenna diode left at the old buffer
   * - the same, diode moved beside the port buffer
     - 161
     - +0.301 ns
     - each repeater 0.20 to 0.23 ns, its 400 um of wire 5 ps
   * - ``sg13g2_buf_8`` every 1,000 um
     - 79
     - +0.94 ns
     - kept

The wire on Metal3 to Metal5 costs little next to a repeater, so two strong
repeaters on ``dfr_valid`` beat five weak ones by 0.6 ns. Diodes on a port's
own net now move with its buffer.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - base, 3.3 ns (sign-off)
     - ECO, 4.2 ns (sign-off)
   * - setup, ``func``, slow
     - +1.598 ns
     - +1.050 ns (``pix_valid``; ``dfr_valid`` +1.057)
   * - hold, ``func``, fast
     - +0.061 ns
     - +0.061 ns
   * - setup, ``shift``, slow
     - +2.172 ns
     - +2.172 ns
   * - hold, ``shift``, fast
     - +0.061 ns
     - +0.061 ns
   * - cells added, removed, resized, moved
     -
     - 79, 0, 0, 58 (137 of 1,500)
   * - nets routed again
     -
     - 200
   * - detailed wire
     - 2.668 m
     - 2.719 m
   * - utilization (cells without fill and SRAMs)
     - 52.94%
     - 52.99%

The flow's own extraction reads +0.943 ns setup and +0.036 ns hold (fast) for
``func``, as it read for the base. The repair stage ran no round. Its loop was
tried once on a bad input, budgets of 5.3 ns (-0.157 ns): one round resized 12
cells and reached +0.007 ns, with hold unchanged.

Run times: 5 s for the pin move and repeaters, 7 s for routing (3 s detailed),
6 s for the repair stage, 8 s for fill and hand-off files, 5 s for timing in
both modes and 15 s for the GDS. The router reported no violation and no
antenna violation. Sign-off passed ``frozen``, ``goals``, ``placement``,
``bench`` and the whole ``timing`` group on this layout.

Not run here: equivalence, DRC, LVS, IR drop and power, which the whole
sign-off covers.

On the final base
-----------------

The base was rebuilt after every flop was made to reset to 0 and the strap
columns were cleared (commits 6f216d3 and 6d63689), and the same scripts ran
on it unchanged. Sign-off of that ECO (a trial run, before its figures were
recorded):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup, ``func``, slow
     - +1.410 ns
     - +0.921 ns
   * - setup, ``shift``, slow
     - +1.332 ns
     - +1.332 ns
   * - hold, fast
     - +0.074 ns
     - +0.075 ns
   * - cells added, removed, resized, moved
     -
     - 82, 0, 0, 58 (140 of 1,500)
   * - nets routed again
     -
     - 199
   * - static drop on ``VDD``
     - 0.95 mV
     - 1.93 mV, in the bottom row of the south-east corner
   * - utilization
     - 52.98%
     - 53.03%

The ECO's flow counts 141 changes, one more than sign-off, because it counts
the antenna diode that moved with ``dfr_valid``'s port buffer. All checks of
the trial passed but ``record``, which had no row for the ECO yet.
