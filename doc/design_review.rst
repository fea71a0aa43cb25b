Design review
=============

The plan of SZEGED-RECT was reviewed before any design work by reviewers who had no part in it and were
given only the requirements and the plan. They worked concrete cases through it and reported only
faults they could show. Findings 1 to 11 come from that review, and the plan and the specification were
changed as listed. Findings 12 and 13 come from a second review of later changes, findings 14 to 19
from the review of the plan of release 1.2 and findings 20 to 24 from that of release 1.3. Findings 25
to 28 are faults of release 1.3, which release 1.4 mends. The fix of 12 is in the specification, and
the fix of 13 is in the cloning stage of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 27 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Tap-fetch lookahead too short. With a 1 degree rotation and 5% zoom, at row 390 and x = 790 and
       791, lane 0 needs rows 392 and 393 and lane 1 rows 393 and 394, all in words 97 and 98. The
       even macro needs three new words in one cycle. With D = 4 and three cycles from request to
       crossing register the third word is a cycle late, and the row is flagged inside the envelope.
     - high
     - D = 6 as planned, then D = 7 and L = 14 once each cache got a local copy of the lookahead for
       timing. A two-entry miss queue per macro counts a word in flight as a hit. The envelope is
       proved by a cycle-model sweep, which needed no larger cache.
     - ``+test=lanes`` (no flag, bit-exact), ``+test=envelope``, ``model/envelope_sweep.py``
       over rotation, zoom and distortion
   * - 2
     - Write-buffer overflow flags the wrong row. At B = 5 an overflow during output row 100 drops a
       word of input row 106. Row 100 does not read row 106 but is flagged, and rows 101 to 124 read
       the stale word unflagged.
     - medium
     - A write is never dropped. A full buffer takes the macro cycle, and the read that misses its
       slot flags the row in progress.
     - ``+test=outside``, checking which rows are flagged and that later rows are exact
   * - 3
     - Preload reads a word not yet written. At B = 0 with dx = +1023.5 at grid column 0, pixel (0, n)
       needs words 127 and 128 of row n. The preload starts at beat 1024, but word 128 is complete
       only after beat 1031, so a stale word of row n-24 is cached and used unflagged.
     - medium
     - No read targets a word of the row being written at or beyond its write pointer, buffered words
       included. The preload waits for the word.
     - ``+test=bands`` (far_right frames at B = 0)
   * - 4
     - Border rule contradicts clamping. A source x of -0.5 gives x0 = -1. The requirements clamp the
       column to 0 but the plan gave the border value, while the right edge clamped.
     - medium
     - Every tap clamps. The border value is used only where no tap lies in the image (x0 < -1,
       x0 > 1279, y0 < -1 or y0 > 799).
     - ``+test=border`` with x at -1, -0.5, 1279.5 and 1280 and y at -1, -0.5, 799.5 and 800
   * - 5
     - status_error not countable. Both cameras miss in one cycle and give one bit for two errors,
       misses go on for many cycles, and an early packet counts as 1180 errors.
     - medium
     - Each event is defined with the beat that causes it, and events in one cycle give one pulse.
     - ``+test=errors`` counts pulses against the model's event list in every error case
   * - 6
     - Macro clock in two gated groups. Reads were on the line-datapath gate and writes on the write
       gate, but a macro has one A_CLK. Between rows 373 beats (46 words) arrive with the line datapath
       gated, so the write buffer overflows. On the write gate the timed rows after row 799 have no
       macro clock.
     - high
     - The macros and their pin-edge registers stay on the free clock, and A_MEN idles them.
     - ``+test=workload`` with gating active through the frame end and the timed rows, and the same
       run on the gate-level netlist
   * - 7
     - Logic channel packed. With the macros in two rows the 537 x 1579 um channel held 23,460 of
       28,700 cells at 63% local density (74% inside the halos), plus 572 macro pins, while the strips
       stayed nearly empty.
     - medium
     - The macros go in the four corners and the logic in an H-shaped region, a centre 1290 um wide
       and two side channels. The floorplan check holds the local density.
     - Placement run record under ``runs/`` with the density map and the congestion at global route
   * - 8
     - Fanout copies do not hold 24 loads. The mesh weight fx gates 23 bits in each of 4 multipliers.
       One copy per camera half drives 46 loads, and flat synthesis merges the copies into one flop
       with 92 loads.
     - medium
     - A cloning stage after placement splits the sinks by location from placed timing. Synthesis
       keeps the clones, and loads are counted through buffers and inverters.
     - ``make check-fanout`` after the cloning stage and on the final database in ``make signoff``, and
       ``make check-fanout-bad``, which rejects the placed database without clones (283 flops over 24
       loads).
   * - 9
     - Placed-cell allowance already used. The caches, tags, pin-edge, crossing and write-buffer flops
       alone are 3,232 cells. Clock, reset and scan-enable trees at fanout 8, hold buffers on the SRAM
       inputs (about 1 ns hold at the slow corner) and one tie cell per tied SRAM pin add 3,300 to
       3,650.
     - medium
     - We expect 32,000 to 35,000 placed cells. Every flop uses its reset pin, and tied SRAM pins share
       tie cells. The first synthesis replaces the estimates. The frozen RTL gives 45,835 synthesized
       and 59,809 placed cells, and the specification now gives these figures. Tied pins do not share
       tie cells in the flow (1,044, one a pin).
     - Cell counts at first synthesis and after placement, in the run records under ``runs/``. Size by
       unit and growth by cause in the specification (Micro-architecture, Size), from ``make
       unit-cells`` and ``make cell-growth``
   * - 10
     - No preload for the timed rows. At B = 11 output rows 789 to 799 start at T(799) + kP. Input rows
       800 to 810 never come, so beat 1024 of row n+B never happens.
     - medium
     - For n+B > 799 the preload starts at S(n) - P + 1024 and the mesh fetch at S(n) - P + 768.
     - ``+test=workload`` and ``+test=bands`` and ``+test=band23`` over full frames at B = 11 and B = 23, checking the
       timing and data of the last B rows
   * - 11
     - One lane breaks the line timing. With one lane a row lasts 1291 cycles, so the ring overwrite
       at beat 1024 and the next row's preload come while the row still has 266 cycles to run.
     - medium
     - We build two lanes per camera, and the line timing is derived for 640-cycle rows only.
     - None beyond the two-lane runs. ``+test=workload`` measures the 640-cycle row, and the limit of
       the derivation is stated in the specification.
   * - 12
     - A short input row starts the next output row while the previous one is still being sent. At
       B = 12 input row 100 ends after 300 beats, so output row 88 would start at T(99) + 300 while
       row 87 is sent until T(99) + 652.
     - high
     - A wrong-length row aborts the frame. The row in progress finishes flagged, the remaining rows
       are abandoned and pixel beats are ignored until the next frame start. The P of that frame is
       never used.
     - ``+test=errors`` with short and long rows, checking the event, the flagged row and that no
       abandoned row is sent
   * - 13
     - Registers cloned after scan stitching are in no scan chain. The cloning stage of finding 8 runs
       after the chains are stitched by placement, so the copies of the fx weight flop can be neither
       loaded nor observed through the chains.
     - medium
     - The cloning stage takes every flop out of the chains and stitches the 8 chains again by
       location, clones included. The stage runs on the placed database ahead of the clock tree, so
       the tree clocks the clones, and the hold repair after the tree runs with the scan controls free,
       which covers the shift paths of the new chains in both modes.
     - ``make check-chains`` (every flop on exactly one chain, lengths within 5%, no chain ending on
       the synchronizer's first stage) and ``make check-chains-bad`` on a database with one clone left
       out. The scan shift simulation through all 8 chains is not written yet.

Release 1.2
-----------

The plan of release 1.2 (a clock tree and clock gating planned for power on release 1.1's function,
outline and pins) was read against the requirements once more before any work on it. The findings
below changed the plan as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 27 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 14
     - Macro clocks behind a pin-edge gate. The clock-tree stage taps each macro's ``A_CLK`` from the
       leaf that clocks most of its wrapper's registers. With the 64 read-data flops of
       ``u_band_left_even`` gated, that leaf is gated, so a preload read after an idle cycle is never
       sampled and buffered writes are lost, at all five macros.
     - high
     - The pin-edge registers stay on the free-running clock, so the tap stays ungated. Every
       ``A_CLK`` is traced to ``clk`` through buffers and inverters only.
     - ``make check-macro-clocks`` on the clock-tree and final databases, ``make
       check-macro-clocks-bad`` (the mesh macro's clock buffer moved behind the line gate), the
       gate-level runs of the sign-off
   * - 15
     - Power recovery breaks the 90% stage rule. The rule is held by the stage table, not by the
       constraints. Stage 3-4 right1 is at 9.363 ns of 10.584 ns with about 2 ns of setup slack, so
       downsizing on slack can push it past the rule while sign-off timing still passes.
     - medium
     - No recovery on slack is run, because the combinational logic draws about 5 mW of the total and
       the tree and gating reach the power goals without it. A later recovery must load the stage
       limits as constraints.
     - ``make stage-table`` on the final database
   * - 16
     - Pin compatibility judged on the wrong items. The abstract's pins carry antenna areas of the
       port buffers and diodes, which a new route changes, while the SoC's port timing rests on the
       mean clock insertion (1.458 ns fast in release 1.1), which had no bound. A rise of more than
       0.176 ns breaks hold at the abutting ISP in an SoC that keeps its clock balance.
     - medium
     - Names, directions, use, layers and shapes of the pins are compared with release 1.1's, and
       changed antenna figures are listed. The mean insertion is held within 0.1 ns a corner, or the
       integration notes give the new figures and say that the SoC must rebalance and time the ports
       again.
     - the pin comparison of the abstracts and the insertion table at three corners in the
       integration notes (Release 1.2)
   * - 17
     - The fold-in breaks CI and ``make signoff``. Once ``rtl/`` holds the ECO, the ECO patch no longer
       applies without fuzz and its bad-input test expects a missing pulse, so CI and the ECO half of
       ``make signoff`` fail.
     - medium
     - The ECO variant is retired from main in the fold-in commit, and past releases are rebuilt from
       their commits in a worktree (``make past-release``).
     - a clean CI run, the clean-checkout ``make signoff`` of release 1.2 and one rebuild of release
       1.1 by ``make past-release RELEASE=1.1``
   * - 18
     - ``status_error`` after a refused packet cut beyond the frame's end. A refused packet cut by
       pixel beats whose remaining beats arrive after the frame's last output beat is parsed as a new
       packet, unconfigures the engine and is rejected. That is one pulse, but the configuration is
       lost, and later frame starts are dropped (release 1.0) or pulse (release 1.1).
     - low to medium
     - The integration notes describe both cases for both releases and say that a complete packet
       must be sent again.
     - ``szeged_rect_cut_tb`` (``make check-cut``, and an extra bench of the sign-off),
       ``make check-cut-bad``
   * - 19
     - Gating that misses a load. A gate enable written from a shorter condition than the registers'
       own load rule would close the gate in a cycle with a load, and the register keeps a stale
       value that only some data patterns expose.
     - medium
     - Each gated group has a check in its RTL, run in every bench run, that stops the simulation
       when a register of the group would take a new value under its original load rule while its
       gate is closed.
     - the checks of the five gated groups in every bench run, and five sign-off faults (one patch
       each) that must fail the bench

Release 1.3
-----------

The plan of release 1.3 (spare cells on a new base layout, for a later functional fix in the metal
layers alone) was read against the requirements, the release 1.2 flow and the sign-off's notes once,
across operation, limits, mode changes and budgets. The findings below changed the plan as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 27 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 20
     - The spare count breaks its own budget. 130 to 140 groups of 15 to 17 cells with their tie cells
       come to 1,950 to 2,380 cells, 3.5 to 4.2% of 54,446, against a budget of 2.5%.
     - medium
     - The grid follows from the budget with the tie cells counted: one group in each tile of about
       178 um that global placement fills, 69 groups, and a budget of 3% of the placed cells and of
       the cell area (specification, Spare cells).
     - the count and area items of ``make check-spares`` on the final database
   * - 21
     - Spares on empty ground stretch the clock tree. No register sits in the south of the centre or
       beside the mesh. Spare flops there stretch the free-running branch from about 0.94 to 1.6 mm,
       and the balancing moves every sink, an estimated 0.15 ns or more of mean insertion at the slow
       corner against a bound of 0.1 ns.
     - high
     - Groups only in tiles that global placement fills. The mean insertion is compared with release
       1.2's at the clock-tree stage, and routing does not start when it misses by more than 0.1 ns.
     - the insertion table at three corners on the clock-tree database (``4_2_insertion.rpt``, which
       global routing waits for) and on the final database (``make clock-report``), ``make
       clock-report-bad``
   * - 22
     - Spare flops keep a tied reset. A register of the asynchronously reset event logic moved onto a
       spare keeps its value through ``rst_n``. Equivalence fails on resets, and wiring the reset in
       metal needs a reset leaf with a free load and is timed only after the fix.
     - medium
     - Each spare flop's reset pin is on a leaf of the synchronized reset near it, built with the rest
       of the reset tree, and timed for recovery and removal.
     - recovery and removal in the sign-off's slack check, and the flop item of ``make check-spares``,
       which traces every spare flop's reset
   * - 23
     - No delay cell or diode in a group. A metal-only change can add no cell, and release 1.1's fix of
       the same event logic needed a delay cell for hold, while the ECO stage adds diodes for antennas.
       A spare net running 100 um to its group is exposed to both.
     - medium
     - Two ``sg13g2_dlygate4sd1_1`` and two antenna diodes in every group, counted in the budget.
     - the kinds item of ``make check-spares``, and the metal-only readiness trial (``make
       spare-trial``)
   * - 24
     - dont_touch cuts the supply. The supply connection passes over dont_touch cells, so spares marked
       first have VDD and VSS on no net and placement stops. In a later fix, reconnecting a marked
       spare stops as the tree builder does.
     - medium
     - Inputs are tied and supplies connected before the marks are set, and a fix clears the mark on
       the spares that it uses.
     - the grid and LVS checks of the sign-off, and the tie and supply items of ``make check-spares``

Release 1.4
-----------

Four faults were found in release 1.3 by working concrete cases through the RTL and the stage table.
The caches and the line control changed, so the block was laid out again.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 27 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 25
     - A fourth miss of one macro in one beat is lost. With the queue empty, the allocation limit
       ``q < QUEUE_DEPTH | direct`` let all four misses of a beat take slots while the direct read and
       the queue hold three. The fourth slot stayed pending, and the queue head was read twice. With
       W = 1152, B = 6 and the left source at x = 167.5, every row from row 10 on is flagged inside the
       envelope, and so is row 71 of a camera mesh with barrel distortion (k1 = -0.06).
     - high
     - With the queue empty a beat allocates only the direct read and the free queue entries
       (specification, Preload and tap fetch).
     - ``+test=envelope`` with the four_misses and barrel meshes
   * - 26
     - A turn in y at a row boundary runs the word slots out. In row 27 of the row_turn mesh the odd
       macro needs six words within five cycles while a slot stays busy four cycles after its last use,
       so with 5 slots the beat's second miss fails inside the envelope.
     - medium
     - 6 slots per macro. The envelope sweep has turn cases at x steps up to 1.5 pixels (specification,
       Envelope sweep).
     - ``+test=envelope`` with the row_turn mesh, ``model/envelope_sweep.py``
   * - 27
     - The line period wraps at 2^20 cycles. With T(799) - T(798) = 2^20 + 5000 the row after input row
       799 started 5000 cycles after T(799), and with P = 2^20 + 1 it overlapped the row before it.
     - medium
     - P is counted in 24 bits and saturates, so a longer period keeps every row whole and apart
       (specification, Line timing).
     - ``+test=long_period`` of the extra bench
   * - 28
     - The 90% stage rule was measured on five stage groups only. The tag compare and allocation, the
       read issue, the write commit and the tap select were not measured, and on the first placement
       of the 6-slot caches they came out of setup repair up to 0.97 ns past the limit while setup
       passed.
     - medium
     - The stage table measures every register of the block, and the flow repairs against the rule in
       a pass of its own (specification, Stage rule).
     - ``make stage-table`` and ``make stage-table-bad``

The table records faults and their fixes, not results. The status of each covering test or run is kept
in the results table of the README and in ``signoff/pending``.
