Seamark-DHC design review
=========================

Before any design work the plan was reviewed against the requirements in
an independent review that had no part in writing it. Each finding below comes with a case that
fails under the original plan, and the plan was changed as the fix says. The
specification and the interface document hold the rules that resulted.

The reference model's own checks pass, and its throughput study is recorded
in the run record "Bank scheduler throughput in the reference model". The
twelve testbench runs named in the last column pass on the RTL, and the
whole sign-off run on a clean checkout of commit 8d9b6f7 passed every check,
gate-level runs on the synthesized and the routed netlist included.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Only the threshold pass cleared a set. After power-up, scan shift or
       a core reset in mid-tile, tiles 0 and 1 counted on top of arbitrary
       words, and an all-ones start saturated every count, so returning
       tiles 0 and 1 showed no defects.
     - high
     - Every bank writes zero to all 512 words through both ports (256
       cycles) after each core reset and each rise of the enable, with
       ``pix_ready`` low until the clear ends. Leaving test mode needs a core
       reset.
     - ``reset_core`` run, with a reset in mid-tile and one during a pass,
       each checked over the next two tiles, and ``pix_valid`` high from the
       first cycle after reset. Sign-off gate-level runs from random and
       all-ones starts, on the synthesized and the routed netlist.
   * - DR-2
     - At 3.5 pixels a cycle a tile may lose 585 cycles. A pass that read all
       eight banks in step found no free cycle and stalled 256 cycles, and
       the skew of gray bits 2 to 0 let lines at gray bin 3 on spaces at gray
       bin 11 conflict in 7 of 8 edge beats (about 2.4 pixels a cycle).
     - high
     - A budget of 585 lost cycles a tile, at most 250 for the pass and 300
       for conflicts. Each bank serves the pass in its own free cycles. The
       skew is a programmable 3-bit offset per segment and gray bin, locked
       while enabled.
     - Throughput model's run record, with conflict and pass-stall counts on
       the workload and the directed images. ``workload`` run's
       ``pixels_per_kcycle`` goal (3,990) and ``conflicts`` run with the
       programmed skew (3,997).
   * - DR-3
     - The pass waited for the shadow table, which the returning stream
       freed. With ``def_ready`` low for 2,000 cycles across a returning tile
       boundary the pass took about 2,800 cycles, at 3,300 cycles a set was
       left uncleared, and a hub that returns tile k on tile k+2's first beat
       deadlocked.
     - high
     - The pass writes its own result buffer, which moves to the shadow copy
       when that is free. The pass holds votes only for port cycles, and a
       tile's first beat waits only for the pass that cleared its set.
     - ``hub_latency`` run with ``def_ready`` low for 2,000 and 5,000 cycles
       across a returning tile boundary, a hub latency of 1,000 cycles, and a
       hub that returns a tile on the first beat two tiles later after a
       1,000-cycle pixel gap, each checking the pass length, the watchdog and
       every tile against the specification.
   * - DR-4
     - A register interface reset that cleared the held address and data
       while the core still saw the request made the core write 0 to
       address 0x00. A write cut short on a busy unit later gave a stale
       acknowledge to the next request, whose read was lost.
     - high
     - ``reg_rst_n`` clears only the request and acknowledge state. The core
       abandons an access whose request falls before it completes, and the
       register side takes no new request until the synchronized acknowledge
       reads 0. Writes never wait on a busy unit.
     - ``reg_reset`` run sweeping the reset across a write handshake, then a
       write in the first ``reg_clk`` cycle after reset and a read-back of
       the whole map, and the same across a write to a locked register.
   * - DR-5
     - Four bins of one bank in each of the last five beats put the last vote
       about 20 cycles after the last acceptance, and an output stall made
       the delay unbounded. A pass started on a fixed count cleared those
       words first and lost the votes.
     - medium
     - The tile's last beat is tagged, and the pass starts once every bank
       has written past the tagged votes.
     - ``tile_drain`` run with same-bank bins at the tile end and
       ``dfo_ready`` toggling, with an assertion that the pass never reads a
       set with a vote in flight and an SRAM wrapper assertion against using
       a read of a word written at the same edge.
   * - DR-6
     - Three pixels at -2, 0 and +3 with an allowance of 2 gave a dark
       threshold of +3 and a bright one of -1, so a zero difference was both.
       A cell under the allowance had no threshold, and the bright search
       left 47 pixels against an allowance of 10.
     - medium
     - Dark is the lower edge of the first crossing bin from bin 0, bright
       is the upper edge of the first crossing bin from bin 31, and both
       searches stop at the zero bin. A side with no crossing falls back to
       the zero bin (see the second table). The pass keeps a cell's 32
       counts until both searches end.
     - Model cases with the three-pixel cell, a two-pixel cell, a saturated
       cell, allowances of 0 and 65,535, and crossings at bins 0 and 31 and
       exactly at the allowance. ``thresholds`` run on the RTL.
   * - DR-7
     - The active copy loaded while the first beat of returning tile k was
       already in the lookup stage, so that beat used tile k-1's thresholds.
     - medium
     - The active copy loads at the edge on which that beat enters the
       lookup, enabled from the stage before.
     - Model case with two tiles of very different thresholds and a probe
       pixel at the tile boundary. ``table_swap`` run on the RTL.
   * - DR-8
     - With the SRAM clock 0.5 ns early and a 0.31 ns flop clock-to-output,
       the SRAM's hold of 0.89 to 1.09 ns left -0.2 to -0.45 ns of slack at
       the slow corner and down to -0.1 ns at the fast corner.
     - medium
     - The SRAM branch arrives about 1 ns early at the slow corner, and delay
       cells in the channels repair the rest at both corners, within 500
       cells.
     - Sign-off hold slack in ``func`` at the slow and fast corners (+0.294
       and +0.061 ns), and the clock-tree stage's report of the SRAM branch's
       lead at both corners (0.99 and 0.40 ns). No delay cell was needed on
       the SRAM inputs (run record "Early clock branch for the SRAMs").
   * - DR-9
     - (0.70 + 1.205) / 3.62 mm² is 52.6% at synthesis, but scan flops and
       the tree and repairs put the routed design near 58%.
     - medium
     - Utilization is measured on the routed design, and the outline is
       fixed from the first full pass's routed area: 2,561.28 x 1,421.28 um.
     - Floorplan check script on the routed design (52.94%), and the sign-off
       goals on the core area and the utilization.
   * - DR-10
     - Metal5 and Metal1 both run horizontally, so a 2.2 um Metal5 strap
       over the cells covered a rail of the other net, its stacks to
       TopMetal1 were dropped and two rows lost their supply.
     - medium
     - Metal5 forms a macro grid over the SRAM stacks only. Rows are fed by
       stacks from Metal1 to TopMetal1.
     - The grid stage's log, with no dropped via and both nets connected
       (``check_power_grid``), and sign-off grid and IR checks.
   * - DR-11
     - A beat across an edge between gray bins 12 and 3 put difference bins
       16 and 17 both in bank 4. With 4 to 6 pixel features about 23% of
       beats stall (about 3.25 pixels a cycle, where 14.3% is the most the
       budget allows), and a
       random model gave 2.99 to 3.37 pixels a cycle.
     - high
     - The model counted a scheduler with a one-vote hold register per bank
       as well. The plain stall exceeded the conflict share in half the
       workload's tiles, so the hold register is built.
     - Throughput model's run record for both schedulers, made before the
       scheduler RTL. ``workload`` run's ``pixels_per_kcycle`` goal and the
       edge beat in the ``conflicts`` run.
   * - DR-12
     - The chip's TopMetal2 feed and the block's grid drop in series. A
       block grid at 2.8%, checked with a feed along each strap's whole
       length, passed alone and put the cells at 3.3% in the chip.
     - medium
     - The grid is designed for about half the 3% limit at the block's pins,
       fed where the chip's straps cross. The integration notes give the
       chip its share, and the locked limit stays at 3%.
     - Sign-off IR check with feed points at four rows 360 um apart: 0.54 mV
       (0.045%) at 28.5 mW (``make signoff`` on commit 8d9b6f7).

Further cases
-------------

A later reading of the plan found six more cases. Each was fixed in the
specification or the interface document before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - A dark or bright tail wholly within the allowance gave -128 or +127
       when the search reached the zero bin without crossing, so a cell
       whose pixels sat almost all on one side left its few defects on the
       other side unflagged.
     - medium
     - The threshold rule falls back to the edge of the zero bin on a side
       that never crosses.
     - Model case ``late_tail``. ``thresholds`` run on the RTL.
   * - F-2
     - A returning stream running late left tile k-1's thresholds in the
       result buffer while pass k finished and overwrote them.
     - high
     - A tile's last beat is accepted only once the previous tile's results
       have moved to the shadow table.
     - ``late_return`` run.
   * - F-3
     - Clearing and setting the enable could leave the returning stream
       waiting for thresholds that the restart had thrown away, so it hung.
     - high
     - Enable low discards the stream, pass, result-buffer and shadow state,
       and the hub drops the tiles it holds.
     - ``enable_restart`` run.
   * - F-4
     - Difference-bin edges changed between binning and the pass gave
       thresholds from edges that the votes never used.
     - medium
     - Edges, allowances and skew offsets are locked while the enable is 1.
     - ``enable_restart`` run.
   * - F-5
     - A core reset while a read acknowledge was crossing could clear the
       read data before the register side sampled it.
     - medium
     - Read data is held in core flops without reset, and such an
       acknowledge completes with that data. In the revisions that the
       chip takes a core reset alone also leaves the acknowledge, so the
       access is never performed again (FX-3); the other revisions perform
       it again (known weaknesses).
     - ``reg_reset`` run; ``reset_ack`` run in the revisions that the
       chip takes.
   * - F-6
     - After scan, a core reset alone could let a scanned-in request in the
       register interface perform a write to a random address.
     - medium
     - Both resets are asserted on leaving test mode, with ``rst_n``
       released no earlier than ``reg_rst_n``, as the interface document
       requires. The RTL cannot tell scanned-in state from a real request.
     - ``scan_exit_check`` on the routed netlist: a pending write to
       ``ALLOW0`` is shifted into the register port's flops, test mode is
       left with both resets, no register changes and ``reg_ack`` stays
       low. With ``rst_n`` alone (which the interface forbids) the write
       lands and ``reg_ack`` pulses once; that run is kept as a record.

Third revision: threshold floor
-------------------------------

The threshold floor changes the architecture, so the changed plan (the
specification's "Threshold floor" section and the ``FLOOR`` registers of the
interface document) was reviewed the same way, independently of the change,
with the requirements and the changed plan as its only input. The findings and
the cases that the plan left open are below. The runs named in the last
column are entries of the third revision's bench list and pass on the
patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - The plan did not say how the 28 ``FLOOR`` flops are clocked. Written
       like ``ALLOW``, each word gets a clock gate, which the frozen clock
       tree forbids; an ECO without the gates would no longer match the RTL
       register for register.
     - medium
     - The specification states that the ``FLOOR`` flops have no clock gate,
       sit on ``clk`` with a load enable and reset asynchronously, and that
       the locked range widens to 0x08 to 0x0F. The patched RTL is written
       that way.
     - ``floor_lock``; sign-off ``frozen`` (no clock cell changed) and the
       paired proof of the routed netlist
   * - FR-2
     - "No pixel whose difference lies in -F to +F is flagged" was false at
       ``F`` = 0 with a table that does not rise: edges 5, -100, then -50
       29 times, ``A`` = 1, pixels -60, -60 and 0 give ``D`` = +5 and
       ``B`` = -51, so a returning 0 is dark with excess 5.
     - low
     - The sentence now holds for ``F > 0`` only.
     - ``floor_nonrising`` (dark with excess 5 at ``F`` = 0, class 0 at
       ``F`` = 3)
   * - FR-3
     - The specification pointed to a workload section with the chosen floor
       that did not exist yet.
     - low
     - "Sustained workload", section "Threshold floor", gives the floor of 9
       and its figures.
     - ``workload_floor``; run record "Threshold floor on the sustained
       workload"
   * - FR-4
     - A bright threshold stored modulo 256 (``e[kb] - 1`` = -129 stored as
       +127) could be clamped as -129 or as +127; two implementers would
       differ.
     - low
     - The clamp works on the stored 8-bit values, so +127 stays +127.
     - ``floor_nonrising`` (``B`` stays +127 at ``F`` = 0, 1 and 3)
   * - FR-5
     - With a table that does not rise the floor can move a pixel from dark
       to bright (``D`` = +5, ``B`` = -51, ``F`` = 3: +4 goes from dark to
       bright, excess 1), which a bench asserting "a floor only removes
       flags" would call a fault.
     - low
     - The specification states it with this example.
     - ``floor_nonrising``
   * - FR-6
     - An edge at 0 gives ``D`` = 0; an unsigned compare would keep it at 0
       with ``F`` = 3.
     - low
     - None needed: the rule is signed. A directed case was added.
     - ``floor_extremes`` (``D'`` = -3 at ``F`` = 3, -1 at ``F`` = 1)
   * - FR-7
     - A write of 0x80 stores 0, which turns the floor off.
     - low
     - As specified; a directed case was added.
     - ``floor_registers``

Checked and found sound by the same review: the worked examples, ``F`` = 127,
-127 against a stored -128, excess saturation, the pass's cycles and
latency, the enable falling during a pass, a core reset alone and a register
port reset alone, read-back of reserved bits, and the clamp's timing room.
The review also noted that software can tell the third revision from the
second stepping only by writing a ``FLOOR`` register and reading it back,
because the block has no revision register; that is listed below.

Speed grade 150 MHz
-------------------

The grade's plan (the specification's "Speed grade 150 MHz" section, the
grade's constraints and limits, and the first trial layout's reports) was
reviewed independently of the plan, with the requirements and the changed
plan as its only input and no runs. The findings are below with their
fixes. The last column names the run that covers each; path classes are
those of ``make g150_classes`` (run record "Speed grade 150 MHz: layout and
closure").

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - GR-1
     - Wide-bus registers fixed at their pins (a trial setting of the
       placement) are released before repair and drift; in that trial
       ``dfr_ready`` was 1,789 um from its pin after the clock tree.
     - medium
     - The trial was measured and dropped: fixing the port flops at their
       pins made the handshake paths longer, because ``dfr_ready`` and
       the FIFO depend on state deep in the block (-0.47 ns after the
       clock tree, against -0.26 ns). The grade keeps the timing-driven
       placement, and the plan no longer claims registers at the pins.
     - ``bus_inputs``, ``return_inputs`` and ``return_outputs`` classes;
       sign-off ``slack``
   * - GR-2
     - The plan's 1.9 ns inside a port path left out the 5% derates on
       the 2.5 ns register tree, which the port reference gets no
       reconvergence credit for; the room is about 1.5 ns.
     - medium
     - The plan says 1.5 ns. The register tree keeps the SRAM lead; a
       faster SRAM branch would save about 0.03 ns of derate on a port
       path and was not built.
     - ``bus_inputs``, ``return_inputs``; sign-off ``slack``
   * - GR-3
     - ``dfr_ready`` takes ``def_ready`` through the FIFO's credit, and
       the two pins lie 876 um apart.
     - medium
     - Left as it is, since the routed report meets it; the plan names
       the RTL change (a credit from a registered pop and one more FIFO
       place) that a failing report would call for.
     - ``return_inputs`` class; sign-off ``slack``
   * - GR-4
     - The SRAM's minimum cycle time is given nowhere, and the period is
       just over its slow access. No timing check or model can catch a
       cycle that is too short.
     - medium
     - Stated in the specification and listed as open in the README; it
       needs the SRAM maker's figure.
     - not covered
   * - GR-5
     - SRAM hold margins were given without derates, and the path classes
       gave hold at the fast corner only.
     - low
     - The plan gives the derated margins (about 0.46 and 0.20 ns); the
       path classes give hold at both corners.
     - ``sram_inputs`` and ``sram_read`` classes; sign-off ``slack``
   * - GR-6
     - Port hold at the fast corner (0 ns minimum delay) takes delay cells
       that cost setup at the slow corner.
     - low
     - Stated in the plan; the repair runs both corners together, and the
       classes show both.
     - bus classes; sign-off ``slack``
   * - GR-7
     - The rule "the crossing bound stays below one period" no longer
       holds with latency: 6.4 ns plus 0.36 ns between the domains'
       registers is over 6.667 ns.
     - low
     - The plan now gives the reason that the bound is safe: the held
       data is first used two ``clk`` edges after the first synchronizer
       stage samples the request.
     - sign-off ``crossings``; bench ``config``, ``reg_reset``
   * - GR-8
     - The synchronizers' settling time falls from about 7.4 to 5.7 ns a
       stage, and no mean time between failures is derived.
     - low
     - Stated in the plan; the kit gives no resolution time constant, so
       it is not derived. Listed as open.
     - not covered
   * - GR-9
     - The flow times and repairs the ``func`` mode only, so shift-mode
       hold on ``scan_en`` and the raw reset under the new 6.4 ns bound
       are seen first at sign-off.
     - low
     - The path classes are also read with the shift constraints; the
       chains' ``SCD`` pins are timed in ``func`` too.
     - ``make path_classes`` with ``grade150/shift.sdc``; sign-off
       ``slack`` (shift)
   * - GR-10
     - "Assertion under 6.4 ns" reads as a checked figure, but assertion
       is asynchronous.
     - low
     - Reworded: the bound times the reset tree from the pin in shift.
     - bench ``reset_core``, ``reg_reset``
   * - GR-11
     - The drop was compared with 32 mV; the limit is 36 mV (3% of 1.2 V)
       and the block is designed for 18 mV.
     - low
     - Corrected; the figure is sign-off's.
     - sign-off ``ir``
   * - GR-12
     - Nothing held the grade's pins to the second stepping's.
     - medium
     - The grade's configuration has a ``[frozen]`` table against the
       second stepping's routed DEF that keeps ports, pin shapes and the
       outline.
     - sign-off ``frozen``
   * - GR-13
     - "The classifier and table toward the defect and returning pins"
       had no setting behind it.
     - low
     - A placement region for the classifier and table toward those pins
       was tried and dropped (-1.03 ns after the clock tree, the table
       crowded into the south-east). The timing-driven placement leaves
       ``dfr_ready`` near the table and the FIFO, about 1,400 um from its
       pin, and repeaters carry the returning bus's handshake there.
     - run record "Speed grade 150 MHz: layout and closure"
   * - GR-14
     - Arithmetic: 6.56 x 1.05 is 6.89 ns, not 6.91; the SRAM lead lost
       about 0.18 ns of clock derate; a stale comment in the grade's
       configuration named the wide buses' budget for the scan ports.
     - low
     - Corrected.
     - ``sram_read`` class

Spare cells and the first metal stepping
----------------------------------------

The changed plan (the architecture's spare cells and first metal stepping,
with the implementation's decisions: the returning handshake's credit, the
spare clusters and their insertion, ``REVISION`` and the planned ECO) was
reviewed independently of it, with the requirements, the plan and the
grade's first layout with spares as input. The review worked the handshake
through full and empty FIFO, backpressure, toggling valid, a tile boundary
with the shadow table empty and the enable falling mid-stream in a
simulation of its own, and proved the credit bound (at most six beats in
flight); no fault was found there. The findings, with their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - SR-1
     - Every spare flop's ``CLK`` was floating: the spare script took only
       pins of signal type SIGNAL, and the database types ``CLK`` as
       CLOCK, so each cluster tied 30 of its 31 inputs.
     - high
     - Inputs are taken by direction, clocks included; 31 pins are tied
       in each cluster.
     - ``make g150_own_checks`` (spare check: every input on a spare tie)
   * - SR-2
     - Each tie cell and its net had one name, which is illegal Verilog;
       sign-off's ``structure`` stopped on it.
     - high
     - The tie nets are named ``spare_NN_low_K``.
     - sign-off ``structure``
   * - SR-3
     - The five-entry defect FIFO read past its last entry for pointer
       values 5 to 7, an X in the RTL, so the paired proof failed on
       ``out_data``.
     - high
     - Pointer values past the last entry read 0.
     - paired proof of the placed (CI) and final netlists
   * - SR-4
     - The floorplan check counted the spare flops as scan flops on no
       chain.
     - medium
     - Spare flops are counted apart and must be on no chain; the spare
       check holds their pins tied.
     - ``make check_floorplan`` (CI), ``make g150_own_checks``
   * - SR-5
     - The planned ECO cuts read-mux nets that run on Metal4 and Metal5,
       so rerouting them whole changes those masks, and tie jumpers on
       Metal1 must change anyway.
     - medium
     - ``REVISION`` moved to the register interface's read data register,
       whose input nets run on Metal1 to Metal3; the address bits keep
       their wires and get taps. Metal1 to Metal3 with Via1 and Via2 are
       named as changed, and the masks from Via3 up are held.
     - stepping's sign-off ``frozen`` with ``layers``
   * - SR-6
     - The thinnest interface path moved to ``def_ready`` into the defect
       FIFO and ``pix_valid`` into ``pix_ready`` with no more margin.
     - medium
     - The defect FIFO and the input stage form their next states for
       both values of the late input and let it choose last; the routed
       repair times the corners on sign-off's scaled capacitance.
     - hand-off flat timing (``make handoff_check``), sign-off ``slack``
   * - SR-7
     - About 2,100 logic cells, at the far ends of the SRAM channels, lie
       more than 350 um from a spare of each kind (up to about 800 um).
     - medium
     - No fix: the plan keeps spares out of the channels, so a change in
       a bank's far end takes a longer wire. The reach is reported by
       kind, and the check's limit is 850 um.
     - spare check (``make g150_own_checks``)
   * - SR-8
     - ``RET_TILES`` missed a tile when a write of 0 to ``CTRL`` met the
       acceptance of the tile's last beat, since the tile end came from
       the capture stage.
     - low
     - The tile end comes from the acceptance at the port again.
     - paired proof; bench ``enable_restart``
   * - SR-9
     - ``dfr_ready`` can fall for one cycle in front of a tile's last
       beat, a case the interface document did not list.
     - low
     - Documented in the interface document for the grade and its
       stepping.
     - locked bench (stream and workload runs)
   * - SR-10
     - The grade itself reads 0 at 0xFF, as every released revision
       does, so software cannot tell the grade's first masks from the
       120 MHz revisions by ``REVISION``.
     - low
     - No fix: the plan gives 0 for every revision before the stepping.
       ``CONFIG`` and ``FLOOR`` still tell the third revision's function
       from the base's.
     - bench ``revision`` on the stepping, and on the grade, where it
       fails

Compact derivative
------------------

The changed plan for the compact derivative (the architecture's section
and the specification's "Compact derivative": die, floorplan, budgets,
grid, tree, spares and ``REVISION``) was reviewed independently of it, with
the requirements, the plan and the kit's views as input. The review
recomputed the die, stack, band and column sizes, the pin count
and pitches, the straps' positions against the corridors and the halos,
the SRAM's read, setup and hold budgets at 8.333 ns from its Liberty views,
the drop, the spare count and reach, and ``REVISION``'s fields and
behaviour across resets and writes, and found no fault in those. The
findings, with their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - CR-1
     - The plan put the classifier's end of the table under the east
       stack, but one copy of the table, the four lanes' 64:1 muxes and the
       defect FIFO take about 0.135 mm², more than the 0.133 mm² there.
     - medium
     - The specification now places the table and classifier in the
       center column's south-east, with the returning bus's port
       registers under the east stack, as the timing-driven placement
       put them.
     - the routed picture (``runs/routed_compact.png``) and the path
       classes (run record "Compact derivative: closure by path class")
   * - CR-2
     - The derivative lets up to four overflowing gcell edges through to
       detailed routing, against the plan's rule, because about 550
       register file wires turn north at the west stack's inner corner
       where the band has about 554 to 624 tracks.
     - medium
     - The review's fix, the configuration registers held east of the
       corner, was tried (trials V and V2) and overflowed far more, as
       did every other placement change. The limit stays at four edges
       of one or two tracks, each with free tracks; detailed routing must
       close them with no violation, and sign-off's ``routing`` and
       ``drc`` checks hold that.
     - run record "Compact derivative: floorplan and routing trials";
       the route stage's log; sign-off ``routing``, ``drc``
   * - CR-3
     - The SRAM's height is not a whole number of rows, so each 90.72 um
       channel holds 23 full rows, 21 inside the halos, not 24.
     - low
     - The specification gives 23 rows; the channel trials compared
       90.72 um with 83.16 um channels as built.
     - floorplan check (``channel`` widths, ``channel logic``)
   * - CR-4
     - The derivative's pin positions were not given, and the second
       stepping's returning bus cannot keep its positions in a narrower
       die.
     - low
     - The pin table of the derivative is generated from its DEF; the
       floorplan check holds the second stepping's order on both edges.
     - ``runs/pins_seamark_dhc_compact.rst``, floorplan check (CI)
   * - CR-5
     - The interface document stated the grade's extra ``dfr_ready`` low
       cycle only for the grade and its stepping.
     - low
     - The paragraph names the derivative too.
     - locked bench on the derivative (stream and workload runs)
   * - CR-6
     - Arithmetic slips: a spare cluster is 14 cells with five ties, not
       15; the die is 2,979,709 um²; the corridors' coordinates were not
       said to be the die's.
     - low
     - Corrected in the specification.
     - the spare check's counts
   * - CR-7
     - The power argument compared with the grade's repair cells, but the
       third revision was synthesized at 8.333 ns too, so only the
       smaller die's shorter wires can pay for the handshake patch's
       flops within the 0.11 mW margin.
     - low
     - The specification states the margin and where a fix would go.
     - sign-off ``power`` with its breakdown (release record,
       ``runs/releases.rst``)

The changed plan for the 512x16 derivative (the architecture's section and
the specification's "Derivative with 512x16 memories") was reviewed
independently of it, with the requirements, the plan, the kit's views, the
trial builds and a first routed build and sign-off run of the derivative as
input. That build was made on commit f85ea6e with most of the flow changes
that commit c46fffd then took in, before the inverter trace of XR-1, and
with the die then chosen (1,953.60 x 1,149.12 um). The review ran no tool of its own and checked,
with no fault found, ``REVISION``'s code and fields, the SRAM branch's lead
(1.037 ns slow, 0.434 ns fast) against the read and the input hold, the
vote transport's and the pass's slack, the straps against the stacks'
corridors, the drop and the wrapper's ties. The findings, with their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - XR-1
     - A chain ended on the core reset synchronizer's first stage, and
       sign-off's ``crossings`` check failed: the chain-end pick traced the
       flop's data input back to its tie through buffers only, and the
       placement had put inverters on that net.
     - high
     - The trace now passes buffers, inverters and delay cells in both the
       chain stitching and the floorplan check, where chains are ordered by
       their pins; the released revisions keep the buffers-only trace, which
       decided their chains and which their layouts pass (the wider trace
       would flag a constant-input flop at the end of the grade's chain 1,
       which sign-off's ``crossings`` check passes). The floorplan check,
       run on the failing build's DEF, reports the chain ending on the
       first stage.
     - floorplan check (``scan chains``); sign-off ``crossings`` in the
       recording and release runs
   * - XR-2
     - One tie cell holds 6,203 reset pins of flops without a reset through
       a tree of 1,088 buffers and inverters, 16 levels deep; the compact
       derivative has the same tree, and so do the base and the grade
       (1,106, 1,096 and 1,095 buffers and inverters on constant nets in
       the floorplan check's report). An upset cell in it resets many
       flops at once.
     - medium
     - Every constant input gets a tie cell of its own before placement,
       5 um from it, in this revision (7,377 ties outside the spare
       clusters); the earlier revisions keep their trees, since their
       layouts are released, and that is listed under known weaknesses.
     - floorplan check (``constant inputs``), which fails on a copy with
       a buffer between a tie and its load (CI) and on the build before
       the split
   * - XR-3
     - The rows trials ran with the straps through the corridors.
     - medium
     - Both rows trials ran again with the straps' offset that crosses the
       fewest corridors (two with 40 um corridors; with 100 um corridors
       two straps fall in each whatever the offset): 481 edges over with
       40 um corridors, and one edge after spreading twice with 100 um,
       with 7,079 tracks over on the first routes against the stacks'
       4,207. The stacks stay.
     - run record "Derivative with 512x16 memories: floorplan trials"
       (trials Ax and A100x)
   * - XR-4
     - At 298 rows the 95 west pins take every Metal3 track in the band,
       and a build of the same height overflowed three edges at the die's
       west edge above them, where no cell can be spread.
     - medium
     - The die is 302 rows tall (1,979.52 x 1,164.24 um, 2,304,636 um²,
       1.70:1), which leaves the pins 23 um of escape under the stack's
       corner; every build of that size routed clean (E3p, E3s and T1 to
       T1s in the trials, and the build that was signed off).
     - the route stage's log; run record "Derivative with 512x16
       memories: floorplan trials"
   * - XR-5
     - The channels hold no hold buffers (the routed repair put none on
       the SRAM inputs), so the specification's reason for 90.72 um was
       wrong; about 290 of each channel's 950 cells are the wrapper's tie
       cells. A narrower channel might allow a smaller die.
     - medium
     - The specification gives the channels' real contents. Channels of
       75.6 um and 68.04 um were built with split ties: the first
       overflowed at the east stack's lower channel mouth, and the second
       routed clean once and overflowed there when the scan chains' bands
       changed, so the channels stay at 90.72 um.
     - run record "Derivative with 512x16 memories: floorplan trials"
       (T1, C75, C68)
   * - XR-6
     - A spare cluster placed at the register file's centroid lay on the
       west stack and was legalized into a channel: only grid points were
       kept off the stacks.
     - medium
     - Every point that falls on a stack moves to its inner side, the
       clusters keep 30 um from the stacks, and the spare check reports
       spares inside a stack's box and fails on them for this revision;
       it catches one planted on an SRAM. In the speed grade's released
       layout (and its stepping's) one XOR2 spare sits 0.5 um inside the
       east stack at a channel mouth; that is reported, not failed.
     - spare check (CI, ``check_spares_bad``)
   * - XR-7
     - The specification said that the chip tests the banks through the
       register map and the histogram's read-out; no register reads a bank
       word, so with BIST tied off the arrays have no manufacturing test of
       their own.
     - medium
     - The specification says so plainly; listed under known weaknesses
       for every revision. The memory test revision closes it for its own
       die (section "Memory test revision" below).
     - none
   * - XR-8
     - The returning bus's pins lie under the middle and east of the east
       stack, not its south-west corner; ``dfr_ready``'s flop is about
       900 um from its pin.
     - low
     - Specification corrected; the path keeps over +2.5 ns.
     - path classes (``return_outputs``)
   * - XR-9
     - The 512x16's data and bit-mask setup and hold differ from the
       512x32's; only the address pins' are the same.
     - low
     - Specification corrected.
     - path classes (``sram_inputs``)
   * - XR-10
     - The aspect is 1.7001 to 1.7003, one site from the limit.
     - low
     - Kept: the die is the least width that the aspect allows, and
       sign-off's ``goals`` check holds it.
     - sign-off ``goals``
   * - XR-11
     - Power is within 0.8 mW of the limit, and sign-off's figure leaves
       out glitch power.
     - low
     - Stated in the closure record with the breakdown.
     - sign-off ``power``
   * - XR-12
     - The run record left out six development builds, and the figures
       came from a build before the scan fix.
     - low
     - The run record lists them; the figures are the recording run's.
     - ``runs/signoff.csv``
   * - XR-13
     - The densest gcells at global route were in the center column's
       east, at the threshold table, not where the specification expected
       congestion.
     - low
     - The specification names it.
     - the route stage's log

Memory test revision
--------------------

The plan for the 512x16 derivative's memory test (the architecture's
section "Memory test in the 512x16 derivative") was reviewed against the
kit's datasheet, model and Liberty views of the 512x16 SRAM before any
design, and four faults were fixed in the plan. Each is covered here:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - MR-1
     - A test started in mid-tile would hand the pass and the clear test
       data and hang both streams; so would an enable write during a test.
     - high
     - A start is accepted only with ``CTRL.enable`` at 0 and no clear
       running (the clear after a core reset included); a ``CTRL`` write
       during a test is ignored and sets ``FLAGS.locked_write``; the clear
       of the next enable zeroes both sets.
     - bench runs ``mbist_requests`` (starts during the clear, in
       mid-tile, during a pass and during a test, a ``CTRL`` write during
       a test, tiles after the test) and ``mbist_resets`` (a start that
       meets the clear after a core reset)
   * - MR-2
     - With the BIST port, ``*_BIST_CLK`` on its own net leaves the BIST
       reads untimed, and ``*_BIST_EN`` has no timing check.
     - high
     - The test drives the functional pins through the wrapper's
       multiplexers, and the BIST pins stay tied low as in every revision
       (specification, "Path into the macros"). The datasheet's idle cycle
       around a change of ``*_BIST_EN`` is kept for the multiplexers'
       select, and an assertion in the wrapper checks it in every bench
       run. Every test path is a single-cycle path at 8.333 ns.
     - the assertion, seen to fail on a controller that skips the idle
       cycle (``make mbist_no_idle_bad``); the path classes ``test_*``;
       sign-off ``timing`` and ``equiv`` (the macros' inputs, the tied BIST
       pins among them)
   * - MR-3
     - The locked bench writes random data to reserved addresses and
       expects the derivative's ``REVISION``; a start bit among them would
       launch a test in mid-bench.
     - medium
     - The registers take 0x30 to 0x34, which no probe uses; a start needs
       the key 0x4D42; ``REVISION`` gains the base-layer field and reads
       0x0102_7800.
     - the locked bench with its patches passing on the revision (sign-off
       ``bench``); the same bench failing on the derivative's RTL
       (``make x16m_bench_on_x16``)
   * - MR-4
     - A full fault set does not fit sign-off's bench time.
     - medium
     - ``MBIST_BANKS`` selects the banks; sign-off's list carries one
       fault-free test of all eight banks (``mbist_pass``) and one
       single-bank faulted test (``mbist_fault``); the full set runs in the
       project's checks.
     - sign-off's bench times; ``make mbist_faults`` (45 runs)

A reviewer with no part in the revision then read its specification, its
interface, its RTL and the kit's views, and ran cycle-level simulations of
its own with its own SRAM fault model. The review found one high, one
medium and four low faults, and checked and found sound the March order
and expected words, the first-failure record across the return delay, the
start, stop and reject rules (a stop swept cycle by cycle through every
state), the idle rule at every select change, the cycle bounds and the
register fields and collisions.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - TR-1
     - Port B wrote only ones (0xFFFF, 0xAAAA) and port A only zeros into
       the odd bits, so a port B data bit stuck at 1 (bank 5, bit 7) passed
       the test, though it sets that bit in every count.
     - high
     - Elements 2 and 3 swap their write ports: port B writes the ones of
       element 1 and the zeros of element 2, port A the ones of element 3
       and the zeros of element 4.
     - ``make mbist_faults`` runs ``b_write_path_odd_one`` and
       ``a_write_path_odd_zero``
   * - TR-2
     - Element 7 runs both ports of four banks at once, about 20.7 mW in
       the SRAMs alone for its 512 cycles a group; the specification did
       not say over what window the test's power is judged.
     - medium
     - The limit is judged on the mean over the whole test, as the power
       run measures it, and the element's own figure is given beside it as
       an estimate (run record "Memory test revision: floorplan and
       closure").
     - ``make mbist_power``
   * - TR-3
     - The specification claimed every coupling fault between two cells,
       but bits two apart in one word always hold the same value in the
       test's words.
     - low
     - The claim is limited to cells of different words and to adjacent
       bits; the rest is listed as not detected.
     - specification, "Neighbours and fault classes"
   * - TR-4
     - The function writes a word on port B while port A reads the same
       word (two votes two cycles apart), and no element did; element 7
       pairs only word ``i`` with word ``i+1``.
     - low
     - Element 8 now writes each word on port B while port A reads that
       word (not compared), and element 9 reads it back; the pairing with
       the rows either side stays untested and is listed.
     - ``make mbist_faults`` runs ``write_under_read_west`` and
       ``write_under_read_east``
   * - TR-5
     - The multiplexers' functional inputs are covered by neither scan
       (the macros are black boxes to it) nor the test.
     - low
     - The specification says so; listed under known weaknesses.
     - none
   * - TR-6
     - The bench patch did not exist yet, so the bench failed on
       ``REVISION``.
     - low
     - The patch landed with the bench's tests.
     - sign-off ``bench``

The review also noted that the control was not placed where the
specification then said; the specification now describes the placement as
built.

Power recovery revision
-----------------------

The plan for the 512x16 derivative's power recovery (the architecture's
section "Power recovery in the 512x16 derivative") was reviewed against
the requirements, the memory test revision's sign-off reports and the
model's workload before any design, and four faults were fixed in the
plan:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - PR-1
     - A bank forwards only from the votes one and two cycles ahead. With
       an entry of bank 5 holding word A at 20 (the SRAM at 0), a miss to
       B in cycle 3 replaces A, whose write lands at edge 5; a vote to A in
       cycle 4 reads 0 and stores 1 instead of 21. At a tile boundary the
       next tile's first vote replaces a finished-set entry holding 12, the
       pass reads the word a cycle later and gets 0, and its clear lands on
       the write-back: 12 pixels leave the finished histogram.
     - high
     - The replaced word and count stay in a write-back register until the
       edge after their port B write. Votes take their old count from it
       as from an entry, and the pass's set-busy rule counts it. The
       specification's forwarding table gives every source.
     - directed cases of a miss one, two and three cycles after a
       replacement and of the tile-boundary replacement, with the count
       comparison of PR-2
   * - PR-2
     - A threshold depends only on a histogram's tails. On the workload
       half of a cell's pixels fall in the zero bin, and in any cell of
       more than about 300 pixels the sums pass the allowance by bin 13,
       so bins 14 to 16 (89% of the pixels and most cached words) never
       decide a threshold. PR-1's fault, losing 20 counts of such a word,
       leaves every defect beat equal, and the locked bench and the
       mutants of the cache's count path pass.
     - high
     - The pass always reads the SRAM: entries of the finished set are
       written back before the pass reads their word. The revision's bench
       patch compares every word that the pass reads from the finished set
       with the reference model's count, and an assertion in the bank
       fails when a miss reads a word whose write-back is pending.
     - the bench's count comparison in every run with tiles, the
       assertion in every bench run, both seen to fail on a bank without
       the write-back register
   * - PR-3
     - The memory test revision's four-bank test reads 24.72 mW in the
       project's own run, 13.10 mW of it logic, and that run's logic is
       4.1 mW under sign-off's on the workload; calibrated, the test draws
       28.0 to 28.8 mW. Fewer banks at once would need two banks at a time
       and about 30,900 cycles, but the interface gives 15,440.
     - high
     - The test keeps four banks at once, its order and its 15,395 cycles.
       Every unit that is idle while ``CTRL.enable`` is 0 has its clock
       gated, and the project's power run is reconciled with sign-off's
       logic before the test's power and drop are judged.
     - the reconciled power run on the test's activity, with the SRAMs
       counted, seen to fail on all eight banks at once
   * - PR-4
     - About 0.35 mW of the counted 13.49 mW is neither votes nor pass,
       mostly the enable's clear. On the memory test revision's logic the
       cache gives 26.0 mW with one entry and 24.4 mW with two, not 25.6
       and 24.0, so a one-entry cache with a milliwatt of logic recovery
       reads about 25.2 mW and fails.
     - medium
     - The plan states 26.0 and 24.4 mW, the entries' own cost, at least a
       milliwatt of logic recovery and an aim of 24.0 mW or less.
     - sign-off's ``power_counted_mw`` and the breakdown by class in the
       revision's run record

The same review checked and found sound the vote and pass energies, the
goal's figures, the hit decision into the SRAM input class, two more
forwarding sources in the increment loop, throughput, latency and the pass
bound, back-to-back votes, the enable's fall and rise, each reset alone,
leaving scan, the test's start and stop, and saturation in an entry.

A reviewer with no part in the revision then read its specification, its
interface and its RTL, traced every forwarding distance, the port B rule,
the pass start, the clock gates and each edge case cycle by cycle, and ran
the bench and a random bench of one bank of its own with a reference model
(about 180,000 votes and 10,000 forwards in each of four seeds, with the
bank's assertions on; the same bench found 382 wrong counts on a bank
whose write-back register forwards nothing). It found no functional fault
and three faults in the documents:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - LR-1
     - The interface gave the revision the memory test revision's
       registers but, under "Memory test", said only
       ``seamark_dhc_x16_mbist`` has them, so read literally 0x30 to 0x34
       of this revision read 0.
     - low
     - Both revisions are named there.
     - the bench's ``mbist_*`` and ``cache_mbist`` runs on this revision
   * - LR-2
     - The specification said the entries take 46 flops a bank, which
       leaves out the two valid bits and the recency bit, while it priced
       four entries with the valid bits.
     - low
     - 49 flops a bank, named by kind.
     - the synthesis count of the revision (8,381 registers)
   * - LR-3
     - The plan says throughput stays 3,990 pixels per 1,000 cycles; the
       revision gives 3,991, because the pass holds votes less often, and
       the specification did not say that ``pix_ready`` then differs.
     - low
     - The specification says so; the interface's bounds hold.
     - the bench's workload figure

It checked and found sound the forwarding at every distance (a word is
never written back at two edges in a row), back-to-back misses, a miss
that takes an empty entry, the port B ownership, the set-busy rule and the
pass start, that the finished set's write-back cannot starve, saturation,
the enable's fall and rise, each reset alone, the memory test's start, the
clock gates' enables (none from the same cycle's read data, none shut
when its registers must load, scan shift through every one), and the
plan's power figures. It did not run gate-level, equivalence, fault or
timing checks, which sign-off and the project's own checks run.

Fixes in the revisions that the chip takes
------------------------------------------

Four faults were found in the RTL that every revision shares after release
1.7, each with a failing case at the ports. The four revisions that the
chip takes carry the fixes that the specification gives under "Fixes in the
revisions that the chip takes"; the other five keep them as known
weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - FX-1
     - The read schedule started at the tile's last beat, about 10 cycles
       before the pass. With one vote a beat spread over the eight banks,
       every bank was behind the schedule at the start, and the pass held
       the scheduler for 2 cycles a tile (3 in the power recovery
       revision); a flat tile cost 257 hold cycles, 258 with two bins of
       one bank a beat.
     - medium
     - The schedule starts with the pass. ``PASS_MAX`` still counts from
       the tile's last beat.
     - ``pass_spread`` and ``pass_flat`` runs
   * - FX-2
     - The difference stages held while the outgoing FIFO was full. With
       ``dfo_ready`` low from 1 to 4 beats before a tile's last beat, that
       beat reached the banks only when ``dfo_ready`` rose: 3,000 cycles
       low gave ``PASS_MAX`` 3,445 and ``FLAGS.late_pass``.
     - high
     - An almost-full flag stops the input with room for every beat in
       flight, and the difference stages hold only for the histogram.
     - ``output_stall`` run; the FIFO's assertion in every run
   * - FX-3
     - The core reset cleared the request synchronizer and the
       acknowledge. A 2 ns ``rst_n`` pulse after the register side had seen
       a read's acknowledge made the core perform the read again, and
       ``reg_rdata`` returned ``ALLOW0``'s reset value; a write of 1 to
       ``CTRL`` left the enable at 1 after the reset.
     - medium
     - The core side of the handshake has no reset, sees the core reset
       through a synchronizer, and acknowledges an access only once the
       core has run through it.
     - ``reset_ack`` run; ``reset_core`` and ``reg_reset`` runs unchanged
   * - FX-4
     - In scan test the vote cache's assertion fired in all eight banks
       within two scan edges, and the pass's assertions fired when scan
       began near a tile's end.
     - low
     - Every assertion is off while ``test_mode`` is 1.
     - ``scan_assertions`` run

The fixed design was reviewed in the same way before its layouts, and
these faults were fixed in it:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - FX-5
     - A FIFO store of five entries with the flag at one stored beat held
       the one beat that a single ``dfo_ready`` stall leaves behind, so
       every short stall cost about four input cycles: the sustained
       workload with ``dfo_ready`` high in a random 94% of cycles gave
       3,180 pixels per 1,000 cycles, against 3,737 before the fix.
     - high
     - Eight entries, with the flag at four stored beats: 3,701.
     - not a standing check: a copy of the bench's workload run with
       ``dfo_ready`` high in a random 94% of cycles, in the fixes' run
       record
   * - FX-6
     - The first design reset the core side of the handshake with a
       ``clk``-domain synchronizer of ``reg_rst_n`` that asserted at once,
       so ``reg_rst_n`` could change the request and acknowledge between
       ``clk`` edges and leave ``CTRL.enable`` or a configuration word
       half written.
     - medium
     - The handshake takes no reset. ``reg_rst_n`` clears the request, and
       the core sees it fall through the request synchronizer, as before.
     - ``reg_reset`` run
   * - FX-7
     - The first design qualified the access with the core reset itself,
       which asserts between ``clk`` edges, so a reset in the access cycle
       could leave the acknowledge set on a torn read word.
     - medium
     - The access waits for a synchronized ``running`` flag and is
       acknowledged three edges later only if the core ran throughout;
       otherwise it is performed again after the reset.
     - ``reset_ack`` run
   * - FX-8
     - The first design performed a request held through a core reset two
       edges sooner, so the ``reset_core`` run's exact check of the first
       beat after the reset failed.
     - low
     - The ``running`` flag of FX-7 restores the old timing; the check is
       unchanged.
     - ``reset_core`` run
   * - FX-9
     - The interface document said that no request is acknowledged while
       the core is in reset, but an access performed just before a reset
       is acknowledged during it.
     - low
     - The interface document's "Resets" gives the behaviour as built.
     - ``reset_ack`` run

The review checked the FIFO's bound with a proof of the input stage,
difference unit and FIFO (no push while full, at most the store's depth)
for all time, and the order of beats to 22 cycles; the unbounded order
proof did not finish. It checked the pass bound on flat tiles with four
bins of one bank a beat (``PASS_MAX`` at most 1,427) and every pairing of
``rst_n`` and ``reg_rst_n`` pulses of 2 to 60 ns across an access in
0.5 ns steps in zero-delay simulation. Timing of the reset windows at gate
level was not checked.

Known weaknesses
----------------

These were found by the model, the testbench or reasoning after the review.
None breaks a rule of the specification, and each is left as it is.

* A cell with no more pixels on one side than its allowance falls back to
  the zero bin's edge (case F-1), so nearly all of that side's pixels are
  flagged. On the workload this flags 1,995 noise pixels besides 468 of the
  557 defect pixels, mostly in the sparse cells at blurred edges. The third
  revision's floor of 9 leaves 1 noise pixel and 457 defect pixels flagged
  by the reference model; the base and the second stepping keep the
  weakness.
* Only three revisions have a revision register: the grade's first metal
  stepping reads 0x0000_9601 at 0xFF (run record "First metal stepping of
  the 150 MHz grade: REVISION from spares"), the compact derivative reads
  0x0001_7800 and the 512x16 derivative 0x0002_7800 there (the
  ``revision`` run of their benches). The base,
  the second stepping, the third revision and the grade read 0 at 0xFF, so
  software tells the third revision from the second stepping only by
  writing a ``FLOOR`` register with the enable at 0 and reading it back.
* In every revision but the 512x16 derivative, flops without a reset have
  their reset pin held by one tie cell through a tree of about 1,100
  buffers and inverters that placement and repair build for the fanout
  limit (1,096 buffers and inverters on constant nets in the base's
  routed design, 1,095 in the grade's and 1,106 in the compact
  derivative's, by the floorplan check's report; review XR-2). An upset cell
  in that tree would reset many flops at once. The 512x16 derivative gives
  every constant input its own tie; the released layouts keep their
  trees.
* In every revision but the memory test revision
  (``seamark_dhc_x16_mbist``), the SRAMs' BIST ports are tied off and no
  register reads a bank word, so the arrays have no manufacturing test of
  their own; the bench and the threshold pass exercise them functionally
  only (review XR-7).
* In the memory test revision, the wrapper's multiplexers' functional
  inputs are tested neither by scan, which treats the macros as black
  boxes, nor by the test, which drives the other input (review TR-5). The
  test also leaves out the fault classes that the specification lists
  under "Neighbours and fault classes", among them data retention,
  state coupling between bits two apart in one word, and a port A read
  disturbed by a port B write two rows away.
* In the speed grade's layout, and so in its stepping's, one XOR2 spare
  lies 0.5 um inside the east stack's box at a channel mouth (the spare
  check's report); the spare points of those layouts were kept off the
  stacks only on the grid.
* In the base, the second stepping, the grade and the 512x16 derivative
  with its memory test revision, which keep the RTL of release 1.7 (FX-1 to
  FX-4): a tile whose pixels all fall in one bin sends one vote a beat to
  one bank, and the pass then holds the scheduler for 257 cycles, just over
  the 250-cycle share but inside the 585 that the throughput target allows,
  and votes spread over the banks cost 2 hold cycles a tile. A long output
  stall across a tile's end delays the pass's start, because the pass waits
  for the tagged votes: a 2,500-cycle stall on ``dfo_ready`` gave
  ``PASS_MAX`` 2,867 and set ``FLAGS.late_pass``, so the 1,500-cycle bound
  holds only while the outputs keep up. A core reset alone that ends while
  the register side completes an access makes the core perform it again.
  Their assertions may fire in scan test. In the four revisions that the
  chip takes, a flat tile costs 256 hold cycles, the pass ends within 1,500
  cycles whatever ``dfo_ready`` does, and the FIFO's store of eight
  entries lets the sustained workload with ``dfo_ready`` high in a random
  94% of cycles run at 3,701 pixels per 1,000 cycles, against 3,737
  without the fixes.
* The hand-off's flat timing reads the router's extraction with its
  capacitance scaled by 1.12 at the slow corner, not an extraction of that
  corner. In release 1.2 the grade's returning handshake, ``dfr_valid``
  into ``dfr_ready``, kept +0.138 ns by sign-off but only +0.001 ns there.
  The grade with spares (release 1.3) takes ``dfr_ready`` from a registered
  credit (GR-3), and its flat timing reads +0.751 ns from ``dfr_valid``,
  +0.738 ns from ``dfr_data`` and +0.990 ns out of ``dfr_ready``, +0.128 ns
  on its worst path (run record "Speed grade 150 MHz with spare cells:
  handshakes, layout and closure"). The scaled parasitics remain an
  estimate of the corners.
* The speed grade runs the SRAM at 6.667 ns, just over its 6.56 ns slow
  access, without a minimum cycle time from its maker (GR-4), and the
  synchronizers' mean time between failures at 150 MHz is not derived
  (GR-8).
* The fixes leave the ``REVISION`` codes as they were, so software cannot
  tell a part of the four revisions that the chip takes with the fixes from
  one of release 1.7 by its code.
* The handshake's behaviour when a reset lands within a flop's setup and
  hold window of an access edge rests on the synchronizers and the
  three-edge acknowledge (FX-6, FX-7); zero-delay simulation cannot show
  such a window, and no gate-level run with timing covers it.
* The ``scan_assertions`` run shows an assertion firing on the unfixed RTL
  of the third revision, the stepping and the compact derivative only
  because scan begins near a tile's end in some of its five entries; a
  change of the random sequence could let it pass there. On the power
  recovery revision the vote cache's assertion fires on every entry.
* Throughput under ``dfo_ready`` backpressure is measured in the fixes'
  run record, not by a standing check.
* No testbench run reaches the gate that holds a tile's first beat for the
  pass of two tiles earlier. A pass starts late only while the pipeline is
  stalled, which stops the input too, and the tile between them takes at
  least 4,096 cycles. By that argument no port stimulus can close that
  gate, but neither a proof nor a run checks it.
  The saturation of ``STALLS`` and ``IN_TILES`` is not reached either.
* A ``FLAGS`` write of 1 in the cycle of its own event is checked at the
  ports, but the event reaches the flag one edge after ``dfr_valid``, so the
  test cannot tell which of the two wins inside the register.
* Two control mutants survive the sign-off bench. Bit 10 of ``IN_TILES``
  stuck at 0 needs 1,024 tiles. The ``tile_count`` run, which
  ``make signoff`` runs outside the bench list, reads 0 instead of 1,024
  with it, but the mutants check does not count that run.
* The other removes the clear of the input stage's held beats when the
  enable falls (``dhc_input_stage.sv``, the ``!enable`` branch of the valid
  flops). No port can show it. At the first edge with the enable low the
  difference unit clears its stage valids, and from then on its ``advance``
  is 1 while ``pix_ready`` is already low. Without the clear, the input
  stage moves its skid beat into the main register at the second edge and
  hands the main beat to the first stage at the third, and that stage keeps
  its valid at 0 and reloads its data whenever its valid rises. A new run
  needs a second ``CTRL`` write, whose synchronized request must fall and
  rise again, so the enable rises at the sixth edge at the earliest, for any
  register clock (18 edges in ``enable_restart``). The clear keeps the
  discard inside the input stage, independent of the difference unit's
  clear and of the register port's round trip.
* One mutant of the general draw survives since every flop resets to 0:
  ``clear_done`` stuck at 1 where the SRAM wrapper forms the read enable
  of port A (``a_en & ~a_we``). During the 256-cycle clear port A then
  writes and reads at one edge, which the SRAM's datasheet
  (RM_IHPSG13_2P_512x32_c2_bm_bist, "Operation Tables") defines as a
  write-through, and its read data is never used, because the bank takes
  ``read_data`` only behind a vote or a pass read, and neither runs during
  a clear. So no port shows it. A checker of the SRAM pins bound into the
  testbench caught it, but sign-off's ``design`` check refuses a bench that
  reaches inside the design, so the checker was not kept.
* The third revision's mutants check draws the same survivors and no
  mutant in the floor logic (29 of 30 general and 18 of 20 control mutants
  caught). Four hand-made faults of the floor logic (the clamp always on,
  ``FLOOR`` loaded while enabled, segment 0's floor used for every segment,
  the old locked decode) each failed the floor run meant for them.
* The speed grade's and its stepping's mutants checks draw the same three
  survivors and one more control mutant, which no test can catch: the
  input stage's ``~arriving_first`` stuck at 0 in ``ready_if_idle``, which
  makes an idle cycle wait for at most one pending pass even when the next
  beat is not a tile's first. The count of pending passes rises only at a
  tile's last beat, after which the next beat is a first one, and a first
  beat is taken only with at most one pass pending, after which the count
  only falls until the next last beat. So the count is at most 1 whenever
  the next beat is not a first one, and the term is 1 with the mutant and
  without it. The grade's input stage asserts that bound
  (``at_most_one_pending_pass``, from ``grade150/invariant.patch``), so it
  is checked in every bench run on the RTL of the grade, the stepping and
  the compact derivative (the netlists carry no assertion), and ``make invariant_check_bad`` shows the assertion failing on a copy
  with two faults that break the bound (``tests/cases/invariant_bad.patch``),
  where the bench alone still passes. The mutant stays counted as a
  survivor, since sign-off's mutants check reads the RTL without its
  assertions. The compact derivative's mutants check draws the same four
  survivors.
* The floor runs check the ``FLOOR`` flops' missing clock gate only by their
  behaviour at the ports; sign-off's ``frozen`` check and the paired proof
  of the routed netlist cover the structure.
* The project's equivalence proof pairs registers one to one only since
  every flop resets to 0 (run record "Register-by-register equivalence").
  It assumes no glitch on clocks and resets (the control rule is off,
  because the design has two clocks).
