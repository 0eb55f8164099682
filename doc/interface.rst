Seamark-DHC interface
=====================

This document gives what is seen at the ports and registers of ``seamark_dhc``,
fully enough to verify the block from. Timing budgets are in the specification.
All multi-bit values are little-endian in bit order: pixel 0 and byte 0 sit in
the low bits.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - input beat accepted when high with ``pix_valid``
   * - ``pix_data``
     - in
     - 72
     - ``clk``
     - four input pixels of 18 bits
   * - ``dfo_valid``
     - out
     - 1
     - ``clk``
     - outgoing difference beat valid
   * - ``dfo_ready``
     - in
     - 1
     - ``clk``
     - frame memory takes the outgoing beat
   * - ``dfo_data``
     - out
     - 56
     - ``clk``
     - four difference pixels of 14 bits
   * - ``dfr_valid``
     - in
     - 1
     - ``clk``
     - returning difference beat valid
   * - ``dfr_ready``
     - out
     - 1
     - ``clk``
     - returning beat accepted when high with ``dfr_valid``
   * - ``dfr_data``
     - in
     - 56
     - ``clk``
     - four difference pixels of 14 bits
   * - ``def_valid``
     - out
     - 1
     - ``clk``
     - defect beat valid
   * - ``def_ready``
     - in
     - 1
     - ``clk``
     - the hub takes the defect beat
   * - ``def_data``
     - out
     - 32
     - ``clk``
     - four defect pixels of 8 bits
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 40 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register interface reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 during scan test; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``/``reg_clk``
     - scan chain inputs (chain 7 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 8
     - ``clk``/``reg_clk``
     - scan chain outputs (chain 7 on ``reg_clk``)

Every output is driven by a flip-flop, and every data input is captured in one.
No input port reaches an output port through logic alone. ``scan_out`` reads 0
until the chains are stitched in the layout.

Pixel formats
-------------

.. list-table::
   :header-rows: 1

   * - bus
     - pixel width
     - pixel ``p`` at
     - fields of a pixel
   * - ``pix_data``
     - 18
     - ``[18p+17:18p]``
     - test gray ``[7:0]``, reference gray ``[15:8]``, segment ``[17:16]``
   * - ``dfo_data``, ``dfr_data``
     - 14
     - ``[14p+13:14p]``
     - difference ``[7:0]`` (signed), gray bin ``[11:8]``, segment ``[13:12]``
   * - ``def_data``
     - 8
     - ``[8p+7:8p]``
     - class ``[1:0]`` (0 none, 1 dark, 2 bright), excess ``[7:2]``

The difference is ``test - reference`` saturated to the range -127 to +127, so
the value -128 never leaves the block. The gray bin is
``floor(reference * GRAY_BINS / 256)``, which is the upper four bits of the
reference gray at ``GRAY_BINS`` = 16. The classification rules are in the
specification.

Streams
-------

All four buses are valid/ready streams on ``clk``. A beat moves at a rising edge
where both valid and ready are high. Once raised, an output's valid stays high
and its data stays unchanged until the beat moves, with one exception: clearing
the enable (or a core reset) drops ``dfo_valid`` and ``def_valid`` at once and
discards their beats. ``pix_ready`` and ``dfr_ready`` come from flip-flops and
may fall while the matching valid is low or high. The block never depends on
``pix_valid`` or ``dfr_valid`` being held.

``pix_ready`` is low while any of these holds, and high otherwise:

* the core is in reset, or the enable is 0;
* the histogram SRAMs are being cleared (256 cycles after each core reset and
  after each rise of the enable);
* the next beat is the first beat of tile ``n`` and the threshold pass of tile
  ``n-2`` has not ended;
* the next beat is the last beat of tile ``n`` and the thresholds of tile
  ``n-1`` have not moved from the result buffer to the shadow table;
* the bank scheduler holds the pipeline, or the outgoing FIFO has reached
  its almost-full threshold (in the base, the second stepping, the grade,
  ``seamark_dhc_x16`` and ``seamark_dhc_x16_mbist``: the pipeline is
  stalled by a full outgoing FIFO or by the bank scheduler).

``dfr_ready`` is low while the core is in reset, while the enable is 0, while the
next returning beat is the first beat of returning tile ``k`` and the thresholds
of tile ``k`` are not in the shadow table, and while the defect output is
stalled, and high otherwise. In the speed grade, its stepping, the compact
derivative and the 512x16 derivative with its two later revisions
(``seamark_dhc_150``, ``seamark_dhc_150_m1``, ``seamark_dhc_compact``,
``seamark_dhc_x16``, ``seamark_dhc_x16_mbist`` and ``seamark_dhc_x16_lp``),
which share the grade's handshakes, it is also low for one cycle after a cycle in which
the last beat of tile ``k-1`` could have been taken (``dfr_ready`` high,
``dfr_valid`` low) while the thresholds of tile ``k`` are not in the shadow
table, because their ready does not depend on ``dfr_valid``. Their defect
output may hold one more beat, so ``dfr_ready`` falls one beat later
under a stalled ``def_ready``.

Every accepted input beat leaves on ``dfo`` in order, one difference beat for
each input beat. Every accepted returning beat leaves on ``def`` in order, one
defect beat for each returning beat. With ``def_ready`` high at every edge
since the returning pipeline last held no beat, a defect beat is accepted at
most 5 clock edges after the edge at which its returning beat was accepted.
After a ``def_ready`` stall the beats queued ahead delay a new beat, whatever
``def_ready`` does from its acceptance on.

Tiles
-----

A tile is 4,096 beats. Input beats are counted from the rise of the enable,
and returning beats likewise, each stream on its own. Returning tile ``k`` is
classified with the thresholds found on input tile ``k``. The hub must return
the beats of each tile exactly as the block sent them on ``dfo``, in order, and
must drop any difference tile that it holds when the enable falls.

The block holds up to three tiles of thresholds (result buffer, shadow table
and active table). The thresholds of tile ``n-1`` reach the shadow table only
once the first beat of returning tile ``n-2`` has entered the lookup, so the
last beat of input tile ``n`` waits for it, and the hub must start returning
tile ``k`` without waiting for the last beat of input tile ``k+2``.

The input of a run is a whole number of tiles. A partial tile gets no pass,
so its returning beats wait with ``dfr_ready`` low until the enable falls.
Software pads the last tile or clears the enable.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata`` stable, and keeps them stable until ``reg_ack`` rises.
2. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The next request may be raised once
   ``reg_ack`` is low.

``reg_ack`` rises 4 or 5 ``reg_clk`` cycles after the first ``reg_clk`` edge
that samples ``reg_req`` high in the four revisions that the chip takes
(``seamark_dhc_floor``, ``seamark_dhc_150_m1``, ``seamark_dhc_compact`` and
``seamark_dhc_x16_lp``), and 3 or 4 in the others, the first access after a
core reset included, as measured at 120 and 150 MHz with ``reg_clk`` near
40 MHz. Where both synchronizers resolve an edge late it can take one
cycle more (6 and 5). ``reg_ack`` falls at the first edge that samples
``reg_req`` low. A request raised before the core has dropped the
acknowledge of the previous one is taken once it has, at most 4
``reg_clk`` cycles after ``reg_ack`` fell. No access waits on a busy unit: a write to a locked
register is acknowledged at once and has no effect other than setting
``FLAGS.locked_write``. Reads have no side effects.

Registers
---------

Addresses are word addresses on ``reg_addr``. Every register sits in the core
domain and is reset by ``rst_n``, except ``REVISION``, a constant of the
register interface. Bits outside the fields listed read 0, and writes to
them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` enable
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` enabled (``CTRL.enable``), ``[1]`` clearing, during the 256
       cycles of the SRAM clear, ``[2]`` pass active, from the pass's start,
       once the votes of the tile's last beat are written, to its last
       result, ``[3]`` the next returning beat is the first of a tile whose
       thresholds are not in the shadow table, whether or not ``dfr_valid``
       is high
   * - 0x02
     - ``FLAGS``
     - R/W1C
     - 0
     - sticky: ``[0]`` late_pass, ``[1]`` early_return, ``[2]`` edge_order,
       ``[3]`` locked_write
   * - 0x03
     - ``IN_TILES``
     - RO
     - 0
     - ``[15:0]`` input tiles whose last beat was accepted since the enable
       rose; wraps from 65,535 to 0
   * - 0x04
     - ``RET_TILES``
     - RO
     - 0
     - ``[15:0]`` returning tiles whose last beat was accepted since the enable
       rose; wraps from 65,535 to 0
   * - 0x05
     - ``CONFIG``
     - RO
     - ``GRAY_BINS``
     - ``[4:0]`` gray bins per segment
   * - 0x06
     - ``PASS_MAX``
     - RO
     - 0
     - ``[15:0]`` the longest pass since the enable rose, in ``clk`` cycles
       from the acceptance of a tile's last beat to the pass's last write of
       the result buffer; saturates at 65,535
   * - 0x07
     - ``STALLS``
     - RO
     - 0
     - ``[15:0]`` cycles in which the bank scheduler held a beat for a bank
       conflict, ``[31:16]`` cycles in which the threshold pass held the
       scheduler; both since the enable rose, saturating at 65,535
   * - 0x08 to 0x0B
     - ``ALLOW0`` to ``ALLOW3``
     - RW, locked
     - 16
     - ``[15:0]`` tail allowance of segment 0 to 3, in pixels
   * - 0x0C to 0x0F
     - ``FLOOR0`` to ``FLOOR3``
     - RW, locked
     - 0
     - third revision only: ``[6:0]`` threshold floor ``F[s]`` of segment 0
       to 3, unsigned
   * - 0x10 to 0x17
     - ``EDGE0`` to ``EDGE7``
     - RW, locked
     - see below
     - byte ``j`` of ``EDGEw`` is edge ``e[4w+j]`` (signed)
   * - 0x20 to 0x27
     - ``SKEW0`` to ``SKEW7``
     - RW, locked
     - gray bin mod 8
     - ``SKEW(2s+h)`` holds segment ``s``, gray bins ``8h`` to ``8h+7``; nibble
       ``j`` bits ``[4j+2:4j]`` is the offset of gray bin ``8h+j``
   * - 0xFF
     - ``REVISION``
     - RO
     - see fields
     - ``[7:0]`` metal stepping; ``[15:8]`` clock grade in MHz; ``[23:16]``
       die, 0 for the base's, 1 for the compact die and 2 for the die with
       512x16 memories; ``[31:24]`` base-layer revision of the die, 0 for
       its first base layers. ``seamark_dhc_150_m1`` reads
       0x0000_9601 (stepping 1, 150 MHz, base die), ``seamark_dhc_compact``
       reads 0x0001_7800 (stepping 0, 120 MHz, compact die),
       ``seamark_dhc_x16`` reads 0x0002_7800 (stepping 0, 120 MHz, die with
       512x16 memories), ``seamark_dhc_x16_mbist`` reads 0x0102_7800
       (the same die's second base layers) and ``seamark_dhc_x16_lp``
       reads 0x0202_7800 (its third base layers). Every other revision
       reads 0 here, as at any reserved address. The fixes of the four
       revisions that the chip takes left these codes as they were, so
       ``seamark_dhc_150_m1``, laid out anew with them, still reads
       stepping 1 on the first base layers

Every other address is reserved: a read returns 0, and a write is acknowledged
and ignored. In the base and the second stepping, 0x0C to 0x0F are reserved
too. The third revision (``seamark_dhc_floor``) differs from the second
stepping only in the ``FLOOR`` registers and their effect on the thresholds,
which the specification gives under "Threshold floor". The grade's first metal stepping
(``seamark_dhc_150_m1``) differs from the grade only in ``REVISION``: a read
of 0xFF returns its code, and a write to it is acknowledged and ignored and
sets no flag, whatever ``CTRL.enable`` is. The compact derivative
(``seamark_dhc_compact``) is the grade's function with its own ``REVISION``
code, which behaves in the same way, and so is the derivative with 512x16
memories (``seamark_dhc_x16``). Its second base-layer revision
(``seamark_dhc_x16_mbist``) adds the memory test registers below, and its
third (``seamark_dhc_x16_lp``) has the second's registers and behaviour at
every port, with its own ``REVISION`` code. Its vote cache is not visible
at the ports.

The registers marked locked can be written only while ``CTRL.enable`` is 0.
A write to them while the enable is 1 is acknowledged, changes nothing and
sets ``FLAGS.locked_write``. With the enable at 0 nothing uses them, so a
change never meets a tile or a pass in progress. Skew offsets of gray bins at
or above ``GRAY_BINS`` are stored and read back but never used.

``FLAGS`` bits are set by the events below and cleared by writing 1 to them.
A write of 0 leaves a bit unchanged; an event in the same cycle as the clearing
write wins.

.. list-table::
   :header-rows: 1

   * - flag
     - set when
   * - late_pass
     - a threshold pass writes its last result more than 1,500 ``clk`` cycles
       after the acceptance of its tile's last beat
   * - early_return
     - ``dfr_valid`` is high for the first beat of a returning tile whose
       thresholds are not yet in the shadow table (the beat waits)
   * - edge_order
     - the enable rises while the edges do not rise strictly
       (``e[i] >= e[i+1]`` for some ``i``)
   * - locked_write
     - a locked register is written while the enable is 1

Reset values of the edges (``e[0]`` to ``e[30]``):
-100, -80, -64, -52, -42, -34, -28, -22, -17, -13, -10, -7, -5, -3, -1,
2, 4, 6, 8, 11, 14, 18, 23, 29, 35, 43, 53, 65, 81, 101, 127.
The zero bin is then bin 15, which holds -1 to +1.

Memory test
-----------

Only ``seamark_dhc_x16_mbist`` and ``seamark_dhc_x16_lp`` have these
registers; in every other revision 0x30 to 0x34 are reserved. The specification gives the algorithm, the
expected words and the groups ("Memory test in the 512x16 derivative").

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x30
     - ``MBIST_CMD``
     - WO
     - 
     - ``[0]`` start, ``[1]`` stop, ``[31:16]`` key, which must be 0x4D42;
       reads 0
   * - 0x31
     - ``MBIST_BANKS``
     - RW
     - 0xFF
     - ``[7:0]`` banks to test, bit ``k`` for bank ``k``
   * - 0x32
     - ``MBIST_STATUS``
     - RO
     - 0
     - ``[0]`` busy, ``[1]`` done (the last test ran to its end), ``[2]``
       fail (a mismatch in the last test), ``[3]`` stopped, ``[4]``
       rejected, ``[15:8]`` fail flag of bank 0 to 7
   * - 0x33
     - ``MBIST_FAIL``
     - RO
     - 0
     - first failing read of the last test: ``[8:0]`` word address,
       ``[11:9]`` bank, ``[12]`` port that wrote the expected word (0 for
       A, 1 for B), ``[13]`` both ports active (element 7), ``[19:16]``
       element. Valid while ``fail`` is 1, else 0
   * - 0x34
     - ``MBIST_BITS``
     - RO
     - 0
     - ``[15:0]`` failing bits of that read (read word XOR expected word);
       valid while ``fail`` is 1, else 0

A write of ``MBIST_CMD`` acts only when ``[31:16]`` holds the key, and
then as the table below gives. A start is a keyed write with ``[0]`` at 1
and ``[1]`` at 0; a stop is a keyed write with ``[1]`` at 1. A write of
``MBIST_STATUS``, ``MBIST_FAIL`` or ``MBIST_BITS`` is acknowledged and
ignored. ``rejected`` stays set until the next accepted start.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - request
     - outcome
   * - start, with ``CTRL.enable`` 0, no clear and no test running
     - accepted: ``busy`` 1, and ``done``, ``fail``, ``stopped``,
       ``rejected``, the bank flags, ``MBIST_FAIL`` and ``MBIST_BITS``
       are cleared before the next access is performed
   * - start while ``CTRL.enable`` is 1, which covers a start during the
       clear, in mid-tile and during a pass
     - ignored, ``rejected`` set; the run goes on unchanged
   * - start during the SRAM clear that follows a core reset (256 cycles
       after ``rst_n`` is released)
     - ignored, ``rejected`` set
   * - start while a test runs
     - ignored, ``rejected`` set; the test goes on
   * - start or stop without the key
     - ignored, nothing set
   * - stop while a test runs
     - the test ends within 8 cycles: ``busy`` 0, ``stopped`` 1, ``done``
       0; ``fail``, the flags and the first failure keep what was found
   * - stop with no test running
     - ignored, nothing set
   * - write of ``CTRL`` while a test runs
     - ignored (``CTRL.enable`` stays 0), ``FLAGS.locked_write`` set
   * - write of ``MBIST_BANKS`` while a test runs
     - ignored, ``rejected`` set
   * - write of a configuration register while a test runs
     - performed, as always with the enable at 0
   * - read of any register while a test runs
     - performed; ``MBIST_STATUS.busy`` reads 1
   * - ``rst_n`` asserted during a test
     - the test ends at once and every test register takes its reset value
   * - ``reg_rst_n`` alone asserted during a test
     - the test runs on

During a test ``pix_ready`` and ``dfr_ready`` stay low and ``dfo_valid``
and ``def_valid`` stay low, since ``CTRL.enable`` is 0. After a test that
ran to its end, every tested word holds 0. The next write of 1 to
``CTRL.enable`` runs the usual clear of both sets, so the first tile's
counts and thresholds equal those after a reset. The test changes no other
register and no threshold table entry.

A test of the default eight banks takes at most 15,440 ``clk`` cycles from
the start's acknowledgement to the fall of ``busy``; each group of up to
four banks takes at most 7,720.

Enable
------

Writing 1 to ``CTRL.enable`` starts a run. The banks clear both histogram sets
(256 cycles, ``STATUS.clearing`` high), the tile counts of both streams start
from zero, and ``pix_ready`` rises when the clear ends. ``IN_TILES``,
``RET_TILES``, ``PASS_MAX`` and ``STALLS`` restart from zero.

Writing 0 ends a run at once. From the ``clk`` edge after the core performs
the write, which is before ``reg_ack`` rises, ``pix_ready``, ``dfr_ready``,
``dfo_valid`` and ``def_valid`` are low, and every beat in the pipeline, the
threshold pass, the result buffer and the shadow table are discarded. The
configuration registers, ``FLAGS`` and the counters keep their values. A run
started again behaves as the first run after a core reset.

Skew offsets
------------

The bank of a vote is ``(difference bin [2:0] + offset[segment][gray bin]) mod
8``. Two different bins of one beat in one bank cost throughput, so software
sets the offsets from the die pattern, as follows.

1. For every pair of (segment, gray bin) cells, count the beats of the
   noise-free pattern that hold pixels of both. A cell's weight is the sum of
   the counts of its pairs.
2. Take the cells in order of falling weight. Each takes the offset with the
   least cost against the cells already placed, where a pair costs its beat
   count times 35, 22, 8, 2 or 1 for a circular offset distance of 0, 1, 2, 3
   or 4. A tie keeps the reset value, then the lowest offset.
3. Sweep the cells again in the same order, moving a cell to its cheapest
   offset while that lowers its cost, for at most eight sweeps.

The weights are the chance, in percent, that two pixels with a few gray levels
of noise fall in one bank at that offset distance with the reset edges. Cells
that share no beat keep their reset value, the gray bin mod 8, which already
separates neighbouring gray bins of one segment.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. During scan test (``test_mode`` = 1) the raw
reset pins are used instead.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - Every core register returns to its reset value, the streams stop and
       their beats are lost. ``pix_ready``, ``dfr_ready``, ``dfo_valid``
       and ``def_valid`` are low. The register interface keeps its state.
       In the four revisions that the chip takes, no access is performed
       while the core is in reset, so a request waits. A core reset that
       begins before the first ``clk`` edge after the one at which the core
       performed an access makes the core perform it again after the reset.
       One that begins later lets the access complete with its read data
       from before the reset, also while the core is in reset, and a write
       so completed is cleared by the reset. The access is then not
       performed again. Seen from the ports, a reset that begins before
       ``reg_ack`` rises may give either outcome. In the other revisions a
       request waits and is not acknowledged while the core is in reset,
       except an acknowledge that had already reached the register clock
       domain, which completes with the read data of the completed access;
       a reset that ends before the register side has dropped that request
       makes the core perform the access again.
   * - ``rst_n`` released
     - The SRAM clear runs. ``CTRL.enable`` is 0, so the streams stay stopped
       until software sets it. A request that waited is then performed, at
       the fifth ``clk`` edge after ``rst_n`` rises.
   * - ``reg_rst_n`` low
     - ``reg_ack`` and the request state are cleared, and ``reg_rdata`` reads
       0. The held write enable, address and data are kept, so a request that
       the reset cuts short performs its own access once or not at all. The
       core and the streams go on.
   * - ``reg_rst_n`` released
     - A new request is taken only once the core has dropped its acknowledge
       of the old one.

Either reset may be applied alone at any time. After scan test both resets
must be asserted together, and ``rst_n`` released no earlier than
``reg_rst_n``, because a scanned-in request could otherwise be performed as a
write to a random address.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one SRAM word at one edge
     - never used: the bank forwards the newer count from its increment stage
       or write register, and ignores the read data
   * - threshold pass against live votes
     - the pass reads and clears only the finished set, which no vote of the
       current tile touches; on a bank port it takes the cycles that votes
       leave free, and takes priority over votes only when the bank falls
       behind its schedule (counted in ``STALLS[31:16]``)
   * - register write while the enable is 1, to a locked register
     - ignored and acknowledged; ``FLAGS.locked_write`` is set
   * - ``CTRL`` write of 0 during a pass or an SRAM clear
     - the pass or clear is abandoned; the next rise of the enable clears the
       SRAMs again
   * - ``CTRL`` write of 1 while already enabled
     - no effect
   * - write of 1 to a ``FLAGS`` bit in the cycle its event occurs
     - the bit stays set
   * - returning tile before its thresholds
     - its first beat waits with ``dfr_ready`` low and ``FLAGS.early_return``
       is set; it is classified with its own tile's thresholds
   * - returning tile ``k`` while the active table still serves tile ``k-1``
     - the active table takes tile ``k`` at the edge at which the first beat
       of tile ``k`` enters the lookup, so every beat of tile ``k-1`` and none
       of tile ``k`` uses the old thresholds
   * - register access during a core reset
     - waits, then is performed after the reset; an access that the core
       performed at least one ``clk`` edge before the reset began completes
       with its own read data and is not performed again, and a write so
       completed is cleared by the reset (in the revisions without the
       fixes, only an acknowledge already in the register clock domain
       completes so, and a short reset can make the core perform it again)
