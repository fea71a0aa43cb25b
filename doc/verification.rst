SZEGED-RECT verification
========================

The block is verified by one self-checking top-level testbench, ``szeged_rect_tb``, and a bit-exact
reference model in Python, ``model/rect_model.py``. Both are written from the SZEGED-RECT specification
and the SZEGED-RECT interface, not from the RTL. The bench drives the input stream, predicts every output
beat and every ``status_error`` pulse at its exact edge, and compares all outputs in every cycle.

Checking
--------

The bench holds its own scoreboard, a SystemVerilog port of the model's formulas. It watches the beats
that it drives at every rising edge, exactly as the block samples them, and keeps the engine state that
the specification defines: configuration, frame activity, the input row and beat counts, T(r), the line
period P and the scheduled output rows with their S(n).

- Pixel content is a hash of (frame, row, column, camera), so the expected value of every tap is computed
  when it is needed and no image is stored.
- The source points of a row are computed at its first beat with the separable mesh form. The same pass
  decides whether the row is inside the operating envelope.
- Outputs are compared at the falling edge before the edge that samples them. When ``m_axis_tvalid`` is
  expected low, every ``m_axis_*`` output must be zero.
- ``status_error`` must be high exactly at the edges of the predicted events (causing beat plus 3) and at
  the last beat of every flagged row, and low otherwise. Events in one cycle give one pulse.

A row is judged at its last beat, because only then is its flag known:

===============================================  =========================================================
row                                              rule
===============================================  =========================================================
in progress at an abort                          must be flagged, data not checked
outside the envelope, flagged                    data not checked, pulse required at the last beat
outside the envelope, not flagged                must be bit-exact
inside the envelope                              must be unflagged and bit-exact
===============================================  =========================================================

Idle cycles of the input carry random ``s_axis_tdata``, ``s_axis_tuser`` and ``s_axis_tlast`` so that
only ``s_axis_tvalid`` qualifies a beat. The scan inputs are held at zero.

The bench prints ``FIGURE line_cycles`` and ``FIGURE line_latency`` in the workload run. Both are measured
on the block's own outputs: the edges from the first beat of output row 0 to its tlast, and from S(0) to
that first beat. The expected values are 640 and 14. A watchdog ends a run that passes its cycle limit
with BENCH FAIL.

Test inputs
-----------

The meshes are written by ``model/mesh_gen.py`` into ``tests/cases`` as ``$readmemh`` files of 1176
16-bit words in packet order. Each file names its generator in its first line. The generator also
reports, for the frame size that the bench uses with each mesh, how many rows leave the envelope and how
many pixel pairs have their tap row change between the two lanes.

=============  ================================================================================
mesh           content
=============  ================================================================================
identity       zero displacement
workload       0.6 and -0.4 degree rotation, 1% zoom, mild radial distortion, per camera
rot5           5 degree rotation, opposite per camera
zoom067        zoom 0.67 (x step 1.49 pixels), the right camera also rotated by 2 degrees
zoom150        zoom 1.5 with radial distortion
lanes          1 degree rotation with 5% zoom, source rows centred in a band with B = 23
env_a/b/c      envelope corners: x step 0 or 1.5 pixels, y step 0 or a zigzag of +-1/8 pixel
outside        x step 4 and -2 pixels in grid row 0, identity in grid row 1
border_a/b     source points at -2 to 0 and 1278.5 to 1280.5 in x and y on all four edges
bottom         shear over most of the frame, then the bottom edge up to y = 800 in rows 768-799
far_right      dx of +1023.5 and +1023.97 pixels at every grid point
corner         x step 1.5 pixels and a y zigzag of +-1/8 pixel with a lane row change every 8
               pixels in both cameras, source rows 15 to 23 below the output row
ramp           like corner in grid row 0, rising to an x step of 4 pixels at grid row 1
ramp_zigzag    like ramp, rising to an x step of 3 pixels and a zigzag of 16 pixels per cell
=============  ================================================================================

The corner meshes use W = 640, so that an x step of 0 (dx falling by 2048 per cell) and of 1.5 pixels
both stay inside the 16-bit range over the whole row. The ``corner`` and ``ramp`` meshes hold x at
1270 pixels once the x step has reached it, so the rest of the row stays inside the image. Every mesh
except ``outside`` and the two ramps is inside the envelope on every row of its frame.

Runs
----

Short frames send only the H + B input rows that their output rows need and start the next packet after
the end of the frame, so most runs cost a few tens of thousands of cycles. Only the timed rows after
input row 799 need a full frame.

==============================  ==================================================================  ==========
run                             content                                                             cycles
==============================  ==================================================================  ==========
``+test=workload``              1280 x 800, B = 11, rows of 1728 cycles (60 frames per second),     1,402,832
                                11 timed rows, clock gating through frame end, figures
``+test=band23``                W = 320, B = 23, 800 rows with no horizontal blanking, 23 timed     1,058,659
                                rows, bottom edge clamp and border, pixel beats after row 799,
                                a packet during the timed rows, next frame at minimum blanking
``+test=bands``                 B = 11, 0 and 5 with the rot5, zoom067 and zoom150 meshes, B = 0    46,037
                                with dx near +1023.5 at grid column 0, random input gaps, then
                                far_right again with a 60-cycle input pause before beat 1029
``+test=envelope``              the three corner meshes                                             42,986
``+test=lanes``                 1 degree rotation with 5% zoom, W = 1280, B = 23                    36,428
``+test=outside``               outside mesh, W = 256, H = 60, rows 0-53 outside the envelope       78,156
``+test=stress``                corner mesh (H = 32), then ramp and ramp_zigzag (H = 64),           298,667
                                W = 1280, B = 23, input rows back to back
``+test=border``                both border meshes, random input gaps                               21,063
``+test=sizes``                 W = 2, 6 and 1280, H = 1 and 3, next frame at minimum blanking      25,237
``+test=errors``                every error event and collision of the interface                    80,811
``+test=reset +seed=1``         resets in mid-traffic from random points                            45,286
``+test=reset +seed=2``         the same with other reset points and phases                         39,782
==============================  ==================================================================  ==========

Errors
~~~~~~

The error run raises each event of the interface at a chosen edge:

- packets rejected for length (10 and 1181 beats) and for each field (W odd, 0 and 1282, H 0 and 801,
  B = 24), each followed by a frame start that the unconfigured engine must ignore
- packets cut by a pixel beat and by a frame start
- a packet between two input rows of a frame and one that runs past the end of the frame, after which the
  old configuration must still be in use
- frame starts during a frame at three edges before the last beat of the row in progress (one pulse for
  the abort and the flagged row), at two edges before it (row unflagged), between S(n) and the first beat,
  and with no row in progress
- a frame start at beat 1099 of input row 0 with B = 0, after the preload of row 0 but before S(0), so
  that the next frame finds the words of the old frame in the caches unless they were dropped
- a frame start and a packet whose first beat falls on the edge of the last beat of the frame
- a short row during an output row, followed by rows of any length that must be ignored
- a long row, and a short row whose event falls on the last beat of the row in progress
- a short row past beat 768 with no row in progress, followed at once by a packet, then a frame that uses
  the new mesh

Reset
~~~~~

Every reset is low across exactly two rising edges, falls at a random point of its cycle and is placed
in mid-traffic: inside a packet, inside an input row before any output, during an output row, between
an error event and its pulse, and at random points of frames with input gaps. Beats keep arriving
throughout. After each reset the bench drives one-beat packets at E0 and E0+1, which must be ignored,
and starts a good packet at E0+2, the first accepted edge. A packet cut by a reset is followed once by
its tail, which must be rejected as a packet of the wrong length. All outputs must be low from the
assertion of ``rst_n``.

Stress
~~~~~~

The stress run first sends the corner mesh, which keeps both cameras at the worst corner of the
envelope. Every row has 80 lane row changes per camera, and the input rows come back to back so that
the write buffer competes with the reads in every output row. No row may be flagged.

The two ramp meshes then raise the load row by row. With 5 slots and a 2-entry queue per macro the RTL
flags rows 9 and 11 to 63 of ramp and 49 rows from row 14 of ramp_zigzag (103 in all). The rows before
them are outside the envelope but unflagged, so they must be exact. With 8 slots only 28 rows were
flagged, so this run now checks fewer unflagged rows outside the envelope than it did. Rows near the onset read band rows that were written while the write
buffer of the camera was full, so a buffered word that lands at a wrong address is seen there. In
ramp_zigzag three or more words of one macro often miss in one cycle while most slots are busy, so a
slot given to two words is seen as well.

A run ``+test=mesh`` with ``+mesh``, ``+width``, ``+height``, ``+band``, ``+blanking`` and ``+gaps`` sends
one frame of any mesh in ``tests/cases``. It is not part of the regression.

Design review cases
-------------------

=============================================  ==========================================================
review case                                    covered by
=============================================  ==========================================================
Tap-fetch lookahead at a row change between    ``lanes`` (86 such pairs in rows 0-3, no flag, bit-exact),
the two lanes                                  ``envelope``
Write-buffer overflow flags the wrong row      ``outside``: rows 54-59 read band rows written during
                                               flagged rows and must be exact
Preload reads a word not yet written           ``bands``, far_right mesh with B = 0
Border rule against clamping                   ``border`` and the bottom edge in ``band23``
status_error not countable                     ``errors``, every pulse compared by edge
Macro clock in two gated groups                ``workload`` and ``band23`` through the timed rows
No preload for the timed rows                  ``workload`` (B = 11) and ``band23`` (B = 23)
=============================================  ==========================================================

Reference model
---------------

``model/rect_model.py`` holds the pixel arithmetic, the envelope test of a row, S(n), the minimum
vertical blanking and an edge-by-edge model of events, aborts and resets. Called on a mesh file it
prints output rows, the rows outside the envelope or a CRC of every row::

    python3 model/rect_model.py tests/cases/workload.hex --band 11 --envelope

Before the RTL existed, we checked the bench against a behavioural stand-in of the block that stores
whole frames, and compared that stand-in row by row with the Python model over the workload, band23 and
border frames (checksums of all 1610 rows equal). The bench was also seen to fail on a single wrong
pixel bit, on a row one cycle late and on a missing error pulse.

On the RTL all twelve runs pass and take about 8 s of Verilator together, 3.8 s of it in the workload
run and 0.8 s in the stress run. In the outside run the RTL flags rows 1 to 30 and produces every other row exactly.

Mutants
-------

The mutant check on the frozen RTL (commit f32a34d) caught 26 of 30 mutants over all modules and 17 of
20 in control logic, so both bars are met. Thirteen mutants were set aside by the check's rule (idle
RAM pins, unused reads, word order or scan mode) and redrawn. No run shows the survivors at the outputs.
The reasons below come from reading the RTL and were not confirmed by a directed test:

- Bit 4 of a byte in the right write packer is inverted when it is loaded. The byte is loaded again on
  every write beat that holds it, so the pushed word is unchanged.
- The tag row bit 1 of the left odd cache stuck at 1 when a slot is taken, and the busy count of the
  right odd cache stepping by 2 instead of 1, only rename or free slots a cycle early. Inside the
  envelope the sweep leaves a spare slot in most cycles, and a row that then misses is flagged.
- The lookahead copy ``xa_word1`` of the left odd cache that is never reset is loaded in every cycle
  before any beat uses it.
- Without the armed state the line clock stops between the preload and the row start, and the preload
  read is repeated by the free-running port before any beat uses it.
- A mesh read marked issued also during a write, and the mesh row of a band row that is taken as
  counted, only repeat reads whose data nothing uses.

Final netlist
-------------

The sign-off command's gate-level check runs all twelve bench runs on the synthesized netlist and on
the final netlist, with the kit's cells from their Liberty and no delays. Each run starts four times:
from three random states and from all ones. A random start is Verilator's ``+verilator+rand+reset+2``
with ``+verilator+seed+1``, ``+2`` and ``+3``, which fills every register, every SRAM word and the
bench's own uninitialized variables before the first reset, so the first reset of every run starts from
a randomized register state. The bench's own stimulus seed is 1 unless a run names another.

Both fixed latencies are checked in every cycle. The bench schedules output row n at S(n) = T(n+B),
the edge of the tlast beat of input row n+B, and its first beat at S(n) + 14. A beat early or late fails
the run at that edge through ``m_axis_tvalid`` and its data. Each beat carries both cameras at both
lanes (left and right pixel of columns 2k and 2k+1), and the hashed test image gives neighbouring beats
different pixels, so one camera or lane off by a cycle would miss its first beat. At its end each run
prints the unflagged rows by band offset and the first beats that matched in each camera and lane.

On the final netlist of run 11, in the release run (``signoff run --release`` at commit b027010), every
run passed from all four starts, and each start gave the same counts. Rows by band offset, summed over
the twelve runs of one start:

==========  ====================================  ==============  ====================================
band B      runs                                  unflagged rows  first beats matched, each of the 4
==========  ====================================  ==============  ====================================
0           band23, bands, errors, outside,       95              95
            reset (both), sizes
11          workload, bands                       802             802
23          band23, lanes, stress                 861             861
1, 2, 3,    errors, reset (both), sizes, border,  36              36
5, 8        bands, envelope
==========  ====================================  ==============  ====================================

The four first-beat counts (left and right camera, lanes 0 and 1) are equal in every run. The workload
run prints ``FIGURE line_latency 14`` and ``FIGURE line_cycles 640`` on the final netlist as on the RTL.


Layout timing
-------------

Two scripts read the layout databases in a session of their own and change nothing in them. Both
take parasitics from a SPEF when one is given, from the global route estimate when the database has
global routes, and from the placement estimate otherwise, and print which was used.

Extraction
~~~~~~~~~~

The flow's routed stages (the ECO and its closing report) time the layout on OpenRCX parasitics read
back from a SPEF for each corner (``extract_layout`` in ``flow/common.tcl``). The procedure stops when
any driver with loads has no extracted network, or when any driver is only partially annotated, since
either would time those pins on pin capacitance alone. ``make rc-correlation-bad`` skips the SPEF read
and must see the unannotated drivers. ``make extraction-bad`` runs ``tests/cases/name_clash.tcl``: it
renames one buffer's output net after the buffer, which the SPEF name map cannot tell apart, and the
extraction must stop with FLW-0036 (one partially annotated driver on the run-7 filled database).

Facing via cuts
~~~~~~~~~~~~~~~

LVS extracts the GDS with Magic, whose reading of the kit's layers grows every Via1 to Via4 cut by
5 nm and then closes gaps of up to 0.21 um. Two cuts of different nets at the minimum spacing of
0.22 um, face to face, therefore become one contact, and LVS reports a short that the metal does not
have. Run 8 failed LVS on one such pair. We extracted a small GDS of three pairs of Via1 cuts with
Magic and the kit's start-up file: the pair 0.22 um apart face to face came out as one node, a pair
0.23 um apart and a pair offset by 0.1 um along the facing edges as two.

``facing_cut_pairs`` in ``flow/facing_cuts.tcl`` lists every pair of Via1 to Via4 cuts on different
nets, supply nets included, that face each other across less than 0.23 um. The stage ``5_6_reroute``
(``flow/reroute.tcl``) removes the wires of one signal net of each pair and routes it again with every
other wire kept, and stops when a pair is left after two rounds. ``make check-facing-cuts`` lists the
pairs of the final database and fails on any. ``make check-facing-cuts-bad`` runs
``tests/cases/facing_cut.tcl``, which adds a net whose Via1 stands 0.22 um east of a signal Via1, and
must find that pair.

Outline and cell counts
~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed in ``flow/common.tcl``. ``make check-floorplan`` holds the die and core of the
floorplan and placed databases to those figures within 5 nm, and ``make check-floorplan-bad`` runs
``tests/cases/die_resized.tcl``, which widens the die by one site, and must see the ``die`` line fail.

``make unit-cells`` counts a synthesis that keeps every module by unit, and ``make cell-growth`` gives
each cell that a flow stage adds or removes a cause, from the synthesized netlist to the final
database. Both stop on what they cannot place: ``make unit-cells-bad`` feeds a netlist with a module of
no unit, and ``make cell-growth-bad`` a final database with one added NAND gate
(``tests/cases/spare_cell.tcl``). Both must fail.

Stage table
~~~~~~~~~~~

Every register-to-register stage of the coordinate and filter pipelines must arrive within 90% of the
period at the slow corner, 10.584 ns of 11.76 ns, with the SRAM reads set aside. ``make stage-table``
measures this on ``STAGE_DB`` (the final database unless given) in a session that holds the slow
corner only. Clocks are ideal before the tree is built and propagated after it.

The delay of a stage is the data path from the clock pin of the launching register to the D pin of the
capturing register, plus the setup time of the capturing register, with the late derate of the
functional constraints. Clock latency, skew and uncertainty are not part of it. We chose this
definition because the 90% rule is a margin on the logic between two registers, which the RTL and the
placement set, while skew and uncertainty are charged by the ordinary setup check against the full
period. The figure also compares directly between the placed and the routed database, because the
clock latency that the tree sets is not part of it.

The script gives each stage a max-delay constraint of 90% of the period with
``-ignore_clock_latency``, in its own session only. The slack to that constraint is the limit minus
the delay, so the path with the least slack is exactly the longest path of the stage. A setup check
would rank paths with their skew included and could hide the longest one. On the clock tree
database we compared the worst path of stage 2-3 with the ordinary setup report of the same path,
and the data path delays are equal.

==========  ==================================================  ==========================================
stage       launching registers                                 capturing registers
==========  ==================================================  ==========================================
2-3         V and V step of the camera (``u_mesh_fetch.v_*``),  source point in carry-save form
            beat copy and weights of the unit (``beat2_*``,     (``source_*``), ``beat3_*``
            ``weight_*``)
3-4         ``source_*``, ``beat3_*``                           source point, clamps, border (``look_*``)
row to 3-4  row index and band limits (``u_line``)              ``source_*`` and ``look_*``
11-12       selected taps of the lane (``u_tap_*.tap0_*`` or    filtered pixel and border flag
            ``tap1_*``)                                         (``u_bilinear_*``)
12-13       filtered pixel and border flag                      output data (``u_output.m_axis_tdata``)
==========  ==================================================  ==========================================

Each stage must match at least one path in every coordinate unit and filter lane (left0, left1,
right0, right1), or it fails like a stage over the limit. Synthesis merges the beat copies of the
four coordinate units, so ``beat2_*`` and ``beat3_*`` are matched in any unit. Paths from a macro's
``A_CLK`` through the read into its pin-edge registers are listed as ``sram read`` and not judged.

The stages agree with the stage table of the specification (Line timing) with these notes:

- Stage 2 is listed there under rect_mesh_fetch only. The RTL also loads a stage-2 copy of the beat
  index and the interpolation weights in each rect_coord at the same edge, and it belongs to stage 2-3.
- The border value is selected after the stage-12 register, so stage 12-13 holds that multiplexer.
  The paths from ``cfg_border`` and from the output valid of rect_line_control into the output
  register start at control registers and are not in the table.
- Stages 5 to 10 belong to the tap fetch and are not checked here.

``make stage-table-bad`` must see two failures: ``tests/cases/stage_table_fast.sdc`` cuts the clock to
9 ns (limit 8.1 ns), which puts stages 3-4 and 11-12 over, and ``tests/cases/stage_table_unmatched.tcl``
adds stage 3-4 once with the hierarchical separator, which matches no register, and once reversed,
which has no path.

Clock report
~~~~~~~~~~~~

``make clock-report`` reports the tree of ``CLOCK_DB`` (the final database unless given) at the slow,
typical and fast corner, each in a session of its own on the SPEF of that corner from the hand-off views. An arrival is the mean of the early and the late
arrival of the rising edge at a clock pin, which takes the OCV derate out. The report gives:

- the insertion delay over all register clock pins (minimum, mean, maximum and spread), and the same
  for the ungated branch and the branch of each clock gate
- the input register (rect_input) and the output register (rect_output) against the register mean,
  because the port budgets of the functional constraints refer to the register nearest the mean
- the ``A_CLK`` of each macro against the mean of its own wrapper's registers
- the clock pin of each clock gate against the mean of its branch, which the enable path of the gate
  loses in the clock gating check

The specification gives no limit for insertion delay, spread or offsets, so they are reported only.
The report fails on structural faults:

- a register or macro clock pin without a clock, or not reached from port ``clk``
- a clock pin on the port net, or with no tree buffer between it and its port or clock gate
- a clock net with more than 8 sinks, the fanout limit that the specification applies to the tree
- a macro or one of its pin-edge registers on a gated branch

``make clock-report-bad`` runs the report on the placed database, which has no tree, and must see
registers on the port net and registers without a tree buffer.

Scan shift
----------

``make check-scan`` shifts data through the 8 scan chains of a layout database in a gate-level Icarus
run with the kit's cell and SRAM models. ``scripts/scan_shift.tcl`` writes the netlist of ``SCAN_DB``
(the final database unless given) without fill, decap and antenna cells, counts its scan flops and
walks each chain from ``scan_in`` to ``scan_out`` through buffers. The bench
``scripts/scan_shift_tb.sv`` then runs the block in shift mode:

- ``scan_mode`` and ``scan_en`` are high throughout, and ``rst_n`` is low across two rising edges and
  then stays high.
- The clock period is 40 ns. ``scan_in`` is driven and ``scan_out`` sampled at the falling edge.
- Each chain gets its own pseudo-random stream for 2 x 1.1 M + 64 cycles, where M is the number of
  scan flops divided by 8.

The length of a chain is measured by the simulation. It is the delay, searched from 0 to 1.1 M, at
which ``scan_out`` returns the whole stream of the chain's own ``scan_in``, so the compared stream is
always longer than the chain. A chain passes when its stream returns exactly, every bit ahead of it is
0 (the reset value through the scan-mode bypass), its length equals the flop count of the database
walk and lies within 5% of M. The 8 lengths must also add up to the number of scan flops. A chain whose
stream does not return is reported as unknown, stuck, inverted, carrying the stream of another chain,
or longer than 1.1 M.

The kit's models have zero delay, and Icarus does not annotate their edge-sensitive specify paths, so
an SDF gives no clock-to-output delay either. Behind the clock tree a flop that is clocked a few events
later then takes the new value of its neighbour. The simulation copy of the netlist therefore drives
every flop output through a 100 ps assign. Without it the clock tree database lost 506 of 9,825 flops,
1 to 107 in each chain.

The first three rows are run 6 (RTL commit cd7b71d), the last three are the final databases of runs 7,
8 and 9 (the frozen RTL).

===========================  ==========  ==========================  ==========
database                     scan flops  chain lengths               run time
===========================  ==========  ==========================  ==========
cloning stage, run 6         9,825       1228 (chains 0-6), 1229     4 min 31 s
clock tree after repair      9,825       1228 (chains 0-6), 1229     5 min 3 s
global route, run 6          9,825       1228 (chains 0-6), 1229     5 min 4 s
final, run 7                 5,818       727, 728 (chains 3 and 7)   not timed
final, run 8                 5,818       727, 728 (chains 3 and 7)   not timed
final, run 9                 5,818       727, 728 (chains 3 and 7)   not timed
===========================  ==========  ==========================  ==========

``make check-scan-bad`` runs ``tests/cases/broken_chain.tcl`` on ``SCAN_DB``. It gives flop 501 of
chain 5 the scan input of flop 500, so flop 500 is skipped and hangs off the same net. The run must fail
with a line on chain 5. On the clock tree database it shifts 1227 flops on chain 5, whose walk forks,
and finds 9,824 flops on the chains.

The run does not cover:

- capture, because ``scan_en`` never falls, so the functional D paths and the clock gate enables are
  not exercised
- timing of any kind, because the run has zero delay. The 100 ps assign hides hold races between
  branches of the tree. The flow inserts no lockup latches and stitches the chains by location, not by
  clock branch, so shift hold rests on the STA with the shift constraints alone.
- at-speed or transition patterns, ``scan_mode`` = 0 and the reset synchronizer
- the SRAM macros and their BIST pins, which are outside the chains
