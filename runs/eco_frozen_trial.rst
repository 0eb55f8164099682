What the frozen check counts in the pin ECO
============================================

The pin ECO has to stay within 1,500 added, removed, resized and moved
standard cells against the base's routed layout. The base holds 121,368 fill
cells, and whether sign-off's ``frozen`` check counts them had to be known
before the ECO was written. Two trial layouts were written from
``build/final/seamark_dhc.odb`` in a scratch session and judged with
``signoff run signoff/seamark_dhc_eco.toml --only frozen``:

.. list-table::
   :header-rows: 1

   * - trial
     - cells_added
     - cells_removed
     - cells_moved
   * - all fill removed and placed again, ``dfr_valid`` moved
     - 0
     - 0
     - 0
   * - 100 fill cells removed and not replaced, one fill cell moved by a site,
       three ``dfr`` pins moved
     - 0
     - 0
     - 0

Fill is not counted, so the ECO takes all fill out before it places its
cells and fills the whole core again at the end. Antenna diodes are not
counted either: the finished ECO moved one, and sign-off gave 58 moved cells
where the ECO's own count (``build/eco/finish/changes.rpt``) gives 59.

The first trial also showed that an entry of ``frozen.except`` that matches
no change fails the check (``listed``), so the list names only the bus's 58
ports, all of which move.

On the finished ECO the check failed once on ``pin_order``:

::

    fail pin_order: 1 changes: def_valid (was bottom edge after dfr_data[55], is bottom edge after rst_n)

``def_valid`` did not move. Its west neighbour changed because the returning
bus left the middle of the south edge. The ECO's ``[frozen]`` table now holds
``pins`` (every pin shape but the bus's) without ``pin_order``: equal shapes
imply the same edge and order for those pins, and the bus's own order is
excepted anyway. With that the check passes 6 of 6 items.
