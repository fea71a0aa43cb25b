SZEGED-RECT specification
=========================

SZEGED-RECT rectifies the two image streams of a stereo camera pair. It sits between the ISP and the
disparity engine and is hardened as one flat block, ``szeged_rect``, in IHP SG13G2. It receives left and
right 8-bit luma from two synchronized 1280 x 800 sensors as one 16-bit AXI4-Stream, keeps a band of the
most recent input rows of each camera in SRAM, and for every output pixel looks up a source point in a
displacement mesh, filters the 2x2 neighbourhood of that point and sends two rectified pairs per cycle.
There is one clock, ``clk``, at 85 MHz (11.76 ns) at the slow corner.

The ports, the configuration packet and the outcome of every collision are given in the interface
description (SZEGED-RECT interface, all sections). This document gives the function, the timing that the
disparity engine depends on, the micro-architecture and the physical plan.

Function
--------

Coordinates
~~~~~~~~~~~

Output pixel (x, n) of camera c, with 0 <= x < W and 0 <= n < H, takes its displacement from mesh cell
(x >> 6, n >> 6). The mesh holds 21 x 14 grid points at 64-pixel spacing for each camera. Each point holds
dx and dy, signed 16-bit numbers in units of 1/32 pixel. With fx = x & 63 and fy = n & 63, and d00, d10,
d01, d11 the values at grid points (x >> 6, n >> 6), (x >> 6) + 1, the row below and both, the
displacement is::

    d = ((64-fx)(64-fy) d00 + fx (64-fy) d10 + (64-fx) fy d01 + fx fy d11 + 2048) >>> 12

This is the bilinear value rounded half up to 5 fraction bits (``>>>`` is an arithmetic shift, so the
rounding is toward plus infinity at exact halves). The source point in 1/32 pixel is

    sx = 32 x + dx,   sy = 32 n + dy

and its floor and fraction give the tap origin and the weights::

    x0 = sx >>> 5,  wx = sx & 31,  y0 = sy >>> 5,  wy = sy & 31

The mesh is evaluated separably. For each grid column j the vertical sum
V(j) = (64-fy) d(j, gy) + fy d(j, gy+1) is formed once per output row (gy = n >> 6), and each lane forms
d = (64 V(j) + fx (V(j+1) - V(j)) + 2048) >>> 12, which is exactly equal to the four-term formula.
V fits in 22 signed bits, the source points in 18 signed bits.

Taps, clamps and border
~~~~~~~~~~~~~~~~~~~~~~~

Output row n may only read the band of input rows [lo(n), hi(n)], with lo(n) = max(0, n+B-23) and
hi(n) = min(799, n+B), where B is the programmed band offset.

- Columns clamp to the image: xa = clamp(x0, 0, 1279), xb = clamp(x0+1, 0, 1279).
- Rows clamp to the band: ya = clamp(y0, lo, hi), yb = clamp(y0+1, lo, hi).
- A source point with no tap inside the image gives the border value instead. That is the case when
  x0 < -1, x0 > 1279, y0 < -1 or y0 > 799. Note that the test for the border uses the image, not the
  band, so a source row outside the band but inside the image is clamped, not replaced.

With p00 = P(xa, ya), p10 = P(xb, ya), p01 = P(xa, yb) and p11 = P(xb, yb) taken from the input image of
the same camera, the output pixel is::

    q = ((32-wx)(32-wy) p00 + wx (32-wy) p10 + (32-wx) wy p01 + wx wy p11 + 512) >> 10

which is the bilinear value rounded half up to 8 bits.

Line timing
-----------

Input row r of a frame ends with its tlast beat, sampled at clock edge T(r). All times are counted in
rising edges of ``clk``. Output row n starts at

- S(n) = T(n+B) while n+B <= 799,
- S(n) = T(799) + (n+B-799) P for the rows after input row 799, with P = T(799) - T(798).

P is counted in 24 bits, which holds every period up to 2^24 - 1 = 16,777,215 cycles (197 ms at 85 MHz).
A longer period is taken as 16,777,215 cycles, so the rows after input row 799 then start that many
cycles apart, each one whole and after the one before it, and no event is raised.

The first beat of output row n is sampled by the receiver at edge S(n) + L, with the latency L = 14 for
every row, lane and camera. The row's W/2 beats follow on consecutive edges. A full-width row therefore
takes 640 cycles, and at 60 frames per second (1,416,667 cycles per frame) the output is busy 36% of the
time.

The constant L is made of these register stages, counted from the edge that samples the input beat:

=====  =========================================  ================
stage  register                                   unit
=====  =========================================  ================
0      input register                             rect_input
1      row start and beat counter                 rect_line_control
2      V(j) and V(j+1) - V(j) by grid column      rect_mesh_fetch
3      source point in carry-save form            rect_coord
4      source point, clamps, border (lookahead)   rect_coord
5      local copy of the lookahead in each cache  rect_tap_fetch
6-10   tap requests, SRAM read, crossing          rect_tap_fetch
11     selected taps                              rect_tap_fetch
12     filtered pixel                             rect_bilinear
13     output register                            rect_output
=====  =========================================  ================

The receiver samples the output register one edge after it is loaded, so L = 13 + 1 = 14. The
lookahead D from stage 4 to stage 11 is 7 cycles (see Tap fetch). The stage-5 copy was added after the
first placements, because the lookahead bits crossed the die through about 5 ns of buffers inside the
decision cycle.

Frames
~~~~~~

A frame starts with a beat that has ``s_axis_tuser[0]`` set and ``s_axis_tuser[1]`` clear, which is the
first pixel of input row 0. Rows are 1280 beats, and tlast marks the last beat of each. The frame is
active from its first beat until the edge that samples the last beat of output row H-1, which is its end.
While a frame is active, configuration beats and frame starts are errors (see Errors).

A frame that starts while the engine is unconfigured is ignored. It produces no output, and from
release 1.1 on it raises one error event. Release 1.0 ignores it without an event. The engine is
unconfigured after a reset and from the first beat of a parsed packet until a good packet is accepted
at its tlast.
Pixel beats that arrive while no frame is active, and beats after input row 799, are ignored.

At S(n) the band holds input rows n+B-23 to n+B complete, and row n+B+1 is being written. Writing row R
replaces words 0 to 31 of row R-24 only in its last 256 pixels, at least 1024 beats after S(R-B-1), and
output row R-B-1 has ended 653 cycles after S(R-B-1). Rows older than R-24 are never read by a row in
progress.

Minimum vertical blanking
~~~~~~~~~~~~~~~~~~~~~~~~~

The next frame start must come after the end of the frame. When H-1+B >= 799 the end follows T(799) by

    E = max(0, H-1+B-799) P + L + W/2 - 1 cycles

which for H = 800, B = 23, W = 1280 and P = 1280 is 30,093 cycles, 23.5 line periods. A shorter frame
ends L + W/2 - 1 cycles after T(H-1+B), before input row 799. A new configuration
packet needs 1180 more beats after the end. The sustained 60 frames-per-second workload uses 1,416,667 cycles
a frame, of which 1,024,000 carry pixels.

Errors and frame abort
~~~~~~~~~~~~~~~~~~~~~~

``status_error`` is a one-cycle pulse for each error event. Events that fall into one cycle give one
pulse. An event caused by a beat sampled at edge E is seen on ``status_error`` at edge E+3. The event of a
flagged row is seen with that row's last beat.

=========================================================  ===========================================
event                                                      beat that causes it
=========================================================  ===========================================
rejected configuration packet                              its tlast beat
configuration packet cut by a non-configuration beat       that beat
configuration beat while a frame is active                 the first beat of that packet
frame start while a frame is active                        the frame-start beat
frame start while the engine is unconfigured               the frame-start beat
input row shorter than 1280 beats                          its tlast beat
input row longer than 1280 beats                           its 1281st beat
output row flagged with ``m_axis_tuser[1]``                its last output beat
=========================================================  ===========================================

A configuration packet that arrives while a frame is active is ignored up to its tlast, with one event.
A non-configuration beat ends such a packet early without an event, so configuration beats after it are
a new packet, refused with another event while the frame lasts and parsed after its end.
A frame start during an active frame and an input row of the wrong length both abort the frame.

- The output row in progress finishes its W/2 beats with ``m_axis_tuser[1]`` set on its last beat. A row
  is in progress at an abort sampled at edge E when S(n) < E and its last beat is sampled at edge E+3 or
  later. A row whose last beat comes earlier ends unchanged.
- Rows with S(n) >= E are abandoned, and the period P of an aborted frame is never used.
- After a wrong-length row the frame ends with the row in progress, or at E when there is none, and pixel
  beats are ignored until the next frame start.
- A frame start during an active frame starts the new frame at the same beat, when the engine is
  configured.

Reset
~~~~~

``rst_n`` clears every register of the block asynchronously and releases through a two-stage
synchronizer, which ``scan_mode`` bypasses. Its minimum length is 2 cycles of ``clk``, that is low across
two rising edges. With E0 the first rising edge at which ``rst_n`` is high, beats sampled at E0 and E0+1
are ignored and the beat sampled at E0+2 is the first that is accepted. A reset leaves the engine
unconfigured and every output low, and the SRAM contents are kept but unused until a new packet is
accepted. A reset in mid-traffic ends the frame without any error event.

Operating envelope
------------------

Between horizontally adjacent output pixels of one row the source point of each camera moves by
``0 <= sx(x+1) - sx(x) <= 48`` and ``|sy(x+1) - sy(x)| <= 4`` (in 1/32 pixel), that is 0 to 1.5 pixels in x and at
most 1/8 pixel in y. Within the envelope the output never stalls and no row is flagged by a missed read.
A row that leaves the envelope may be flagged, and a row that is not flagged is always exact. Border pixels
do not fetch from the band and are free of the envelope. The bounds apply only between adjacent pixels
that are both not border.

Micro-architecture
------------------

Units
~~~~~

We build two filter lanes per camera (``LANES`` = 2). The line timing below is derived for 640-cycle rows
only, because a 1280-cycle row would overlap the preload of the next row and the ring overwrite of its
oldest band row.

===================  ==========================================================================
unit                 job
===================  ==========================================================================
rect_input           registers the stream at the west edge
rect_config          parses packets, holds the four registers, writes the mesh SRAM
rect_line_control    frame and row state, S(n), preload and mesh start, beat generation, events
rect_mesh_fetch      reads the mesh for each output row and forms V for the 21 grid columns
rect_coord (x4)      per lane and camera: horizontal interpolation, source point, clamps, border
rect_tap_fetch (x2)  per camera: write packing, word caches, request queue, band SRAM slots
rect_bilinear (x4)   per lane and camera: 2x2 weighting, rounding, border
rect_output          assembles the 32-bit beat, tlast, tuser and status_error at the east edge
===================  ==========================================================================

Wrappers hold the SRAMs with their pin-edge registers (rect_band_ram, rect_mesh_ram), the clock gates
(rect_clock_gate, on ``sg13g2_slgcp_1``) and the reset synchronizer (rect_reset_sync).

Size
~~~~

The plan estimated 28,700 synthesized cells and 32,000 to 35,000 placed cells. The RTL of release 1.4
gives 43,358 synthesized cells (638,888 um2) without the ABC buffers, and the planned size is corrected
to these figures. The lane count is the only sizing parameter, and LANES = 2 is the only setting that the
line timing allows (design review, finding 11), so neither figure is a target that the design was padded
or cut to. The outline was fixed at RTL freeze on 45,835 cells of 0.640 mm2, and the same core holds the
release 1.4 cells at 54.0%.

Flat synthesis leaves no unit boundaries, so the count by unit comes from a second synthesis of the
same RTL with every module kept (``make unit-cells``, ORFS with ``SYNTH_HIERARCHICAL`` = 1), counted
without buffers. Its total of 48,979 is 5,621 above the flat figure, because the flat netlist merges
equal registers across units and propagates constants and unused outputs across module boundaries.

=====================  ========  =============  =======  =========================================
unit                   estimate  kept modules   flops    main cause of the difference
=====================  ========  =============  =======  =========================================
rect_input                  400             78       20
rect_config               1,000            646      206
rect_line_control           800          1,235      204  line period, timed rows, preload starts
rect_mesh_fetch           2,500          2,222      437
rect_coord (x4)           6,500         11,472      592  two 6 x 23 bit multiply-adds a lane
rect_tap_fetch (x2)      13,000         23,987    4,238  tag compare, allocation, tap select
rect_bilinear (x4)        3,000          7,836       36  one-cycle filter in carry-save form
rect_output                 300            120       39
wrappers                  1,200          1,382      327
top level                     0              1        0
total                    28,700         48,979    6,099
=====================  ========  =============  =======  =========================================

- The tap fetch holds four word caches of 3,488 to 3,616 cells each and two select and write parts of
  about 4,600 each. A cache compares four candidate words (two per lane) against six tags and two
  queue entries, orders the misses, ranks the free slots and allocates them in the one cycle after
  the stage 5 copy, and all of it is parallel logic. Its 700 flops are mostly the six 64-bit slots.
  The select part carries slot numbers and lane bits through stages 6 to 10 and at stage 11 picks,
  per lane and macro, one 64-bit word out of six slots and the pin-edge bypass, then the tap bytes.
  The estimate counted the caches at about their flops and a small select.
- Each coordinate lane forms dx and dy as 64 V + fx (V(j+1) - V(j)) + 32 x, with six partial products
  of 23 bits and two more terms in a compressor tree, then the source point, the four clamps and the
  border test. That is 2,746 to 2,964 cells a lane against the 1,625 estimated.
- The filter is one register stage (stage 12), so both passes run in one cycle. The vertical
  pass takes the horizontal sums in carry-save form, which gives it 13 rows of 18 bits instead of 7,
  and the total ends in an 18-bit carry chain. That is 1,959 cells a lane against 750.

From the synthesized netlist to the routed one, ``make cell-growth`` gives every cell that a stage of
the flow adds or removes a cause, read from the stage databases. On run 10:

=============================================  ========  ==========================================
cause                                          cells     stages
=============================================  ========  ==========================================
synthesized, with ABC buffers                    91,562  synthesis
ABC buffers removed                             -45,683  floorplan
unloaded logic removed                              -44  floorplan
synthesized, without ABC buffers                 45,835
tie cells                                        +1,042  floorplan 1,050, scan stitching -8
port buffers                                        +76  global placement 60, scan stitching 16
timing repair                                    +6,935  placement 6,929, post-tree -2, global route 8
register clones and their fanout buffers           +553  cloning
clock tree                                       +1,754  clock tree
hold buffers                                     +1,478  post-tree 832, global route 179, ECO 467
antenna diodes                                     +111  global and detailed route 70, ECO 41
ECO buffers (SRAM outputs, long wires)           +2,025  first ECO round
placed                                           59,809
=============================================  ========  ==========================================

- Most of the timing repair is 6,214 fanout buffers. The library's fanout limit of 8 makes every wider
  net a buffer tree, and the select and weight nets of the caches and filters reach tens of loads.
- Each tied macro pin has a tie cell of its own (1,044 of them), although the floorplan stage asks
  ``repair_tie_fanout`` for a fanout of 8. Sharing them would save about 900 cells. It is left open,
  because it changes the placement of the frozen outline's signed-off layout.
- The plan's growth of 12 to 20% is 30% here. The repair, hold and ECO buffers follow from the cell
  count and the long macro-to-filter wires, and none of them is a fixed overhead.

Band caches
~~~~~~~~~~~

Each camera has an even-row and an odd-row 2048 x 64 macro. A word holds 8 pixels, pixel i of the word in
bits [8i+7:8i], so a row is 160 words and each macro holds a ring of 12.8 rows. Row r of a frame goes to
the macro of its parity, at address ((r >> 1) 160 + word) mod 2048. Each macro gives one access per
cycle. Reads take priority, and a write buffer of two words per camera uses the cycles that reads leave
free. A write is never dropped: when the buffer is full the write takes the macro cycle, and a read that
then misses its slot flags the row in progress. No read targets a word of the row being written at or
beyond its write pointer, buffered words included, so such a read waits.

Mesh fetch
~~~~~~~~~~

The mesh fetch forms V one grid column ahead of its use, so it holds V for two columns only. A fetch of
column k reads the top and the bottom mesh word of columns k and k+1 once for each of the four components
(left dx, left dy, right dx, right dy), 16 reads in all, and leaves V(k) and V(k+1) - V(k) of every
component in its V registers 22 cycles after it starts. One shared multiplier forms each V in two cycles,
from the high and then the low three bits of fy. Reading the words again for each component means that
only one 16-bit value is held between the top and the bottom read.

- At beat 768 of input row n+B (for the rows after input row 799, at S(n) - P + 768) a fetch of column 0
  starts for output row n.
- The beat of a row with index 32 j enters grid column j. At the entry the port registers take V(j) and
  V(j+1) - V(j) from the V registers, and for j < 19 a fetch of column j+1 starts. It ends 10 cycles
  before the next entry.
- The preload and the row start both enter column 0. Only the first entry after the fetch at beat 768
  loads the port, which then holds the same values through the row start.

================  ===================  =======================================
register          bits per component   content
================  ===================  =======================================
``near``          22                   V(k) of the fetched column k
``step_ahead``    23                   V(k+1) - V(k)
``v_*0``          22                   V(j) of the grid column j in use
``v_*_step``      23                   V(j+1) - V(j)
================  ===================  =======================================

The fetch of row n starts at least 768 cycles after S(n-1), and the last fetch of row n-1 ends about 600
cycles after S(n-1), so the two never meet. The mesh SRAM is written only while no frame is active and is
read only for rows of an active frame, apart from the short row given in the interface description
(Collisions).

Preload and tap fetch
~~~~~~~~~~~~~~~~~~~~~

At beat 1024 of input row n+B (for the rows after input row 799, at S(n) - P + 1024) the first four beats
of output row n are sent through the coordinate pipeline as preload beats. The tap fetch enters their words
into its caches and fetches them, so that row n starts with a warm cache. The first preload beat of a row
clears every tag. The coordinate pipeline then runs D = 7 cycles ahead of the filters.

Each macro has a cache of 6 word slots, tagged with (row >> 1, word). Each cache registers the lookahead point
of both lanes at stage 5. In the next cycle the request logic compares the words that the two lanes need in that macro, at most four, with the tags, picks
victims and decides the issue.

- A miss takes the lowest free slot at once, so a later beat that needs the same word sees a hit.
- A slot is free when no read is pending for it and no beat has used it for 4 cycles, so every beat in
  flight keeps its word until its stage-11 select.
- With the queue empty the first miss goes straight to the macro port register. Further misses join a
  2-entry queue for the macro. A beat therefore takes at most three misses of one macro into slots when
  the queue is empty, and as many as the queue has room for otherwise. A miss beyond these gets no slot
  and fails.
- A request for the row being written waits while its word is at or beyond the last word written to the
  macro, buffered words included.
- The write buffer holds 2 words. It writes in cycles without a read, and when it is full an arriving word
  forces a write.
- A read loaded into the port register at edge e reaches the pin-edge register at e+1 and its slot at
  e+2. Stage 11 takes a word that reaches the pin-edge register in the cycle before stage 11 directly from
  that register. This bypass is needed because the third new word of one beat at a lane row change
  would otherwise arrive one cycle late.
- The coordinate unit gives xb = xa or xa + 1, so word b differs from word a only when xa is byte 7 of
  its word, and then xb is byte 0 of word b. Stage 11 therefore selects, for each lane and macro, word a
  in full and only byte 0 of word b, and takes p10 and p11 from these bytes.
- ``tap_miss`` is asserted for a line beat whose word could not be queued or had not arrived at stage 11,
  and the row is then flagged.

The line clock stays enabled until edge S(n) + W/2 + 16, four edges past stage 12 of the last beat, so that
a full queue and a forced write settle before the gate closes.

Envelope sweep
~~~~~~~~~~~~~~

We proved the envelope with a cycle model of the request logic that matches the RTL register for register
(``model/tap_fetch_cycle.py``, swept by ``model/envelope_sweep.py``). The sweep covers rotations of -5,
-2.5, 0, 2.5 and 5 degrees, zooms of 0.67, 0.8, 1.0, 1.25 and 1.5, barrel, no and pincushion distortion
(k1 = -0.06, 0, +0.06), band offsets 0, 11 and 23, a lane row change at row 390, B = 0 with dx = +1023.5 at
grid column 0 (the preload waits for the write pointer), nine meshes outside the envelope, and turn
meshes, with input rows back to back (P = 1280). In a turn mesh (W = 192, H = 512) the source turns in y
at grid columns x = 64 and 128, from +1/8 to -1/8 pixel per pixel and back, and crosses a row boundary
at each turn. The x step is 48, 40 or 32 (1/32 pixel) on both sides of the turn, or 48 on one side and 28
on the other. From row to row the turns move, so that each meets every depth under the row boundary and
every x position in its word, both in steps of 1/8 pixel. The turn meshes run at B = 0, 11 and 23, next
to the case in which the turn was found (W = 646, H = 28, B = 0), where the source of row 27 turns at
x = 640 while its x step drops from 48 to 28. The regular run simulates every 24th output row of the
1280 x 800 meshes, plus rows 1, 390 and 799, and every row of the turn meshes, and takes about 2 minutes
per setting with 6 processes. The cache size was chosen with it, and the chosen setting was then run on
every output row of every case (``--step 1``, 29 minutes with 6 processes).

===============  ==============  ===============  ================  =========================
slots, queue     rows simulated  inside, flagged  outside, flagged  worst queue, inside / all
===============  ==============  ===============  ================  =========================
8, 3             16,520          15,252, 0        1,268, 61         3 / 3
6, 3             16,520          15,252, 0        1,268, 66         3 / 3
5, 3             16,520          15,252, 13       1,268, 68         3 / 3
4, 3             16,520          15,252, 2,747    1,268, 115        3 / 3
6, 2             16,520          15,252, 0        1,268, 66         2 / 2
5, 2             16,520          15,252, 13       1,268, 68         2 / 2
4, 2             16,520          15,252, 2,747    1,268, 115        2 / 2
6, 2, every row  198,108         168,985, 0       29,123, 1,507     2 / 2
===============  ==============  ===============  ================  =========================

No setting gave a wrong tap in an unflagged row. With 5 slots a turn can fail: in the case in which it
was found, the odd macro needs row 9 word 70, row 7 words 70 to 72 and then row 9 words 71 and 72 within
five cycles, a slot stays busy for 4 cycles after its last use, and the second miss of a beat finds no
free slot, so row 27 is flagged although it is inside the envelope. The turn meshes with x steps of 48
and 28 flag 2 rows each at every band offset, and no other case flags with 5 slots. We use 6 slots and a
2-entry queue, the smallest setting without a flagged row inside the envelope, and the run over every
row leaves no unsampled row in these cases. With the queue empty a beat allocates at most the direct
read and one miss for each free queue entry. With 6 slots, meshes slightly outside the envelope still do
not miss. Rotations of 8 to 20 degrees and zooms of 0.4 to 0.6 give no flag. Misses, each of them
flagged, start at a zoom of 0.25, at a rotation of 45 degrees with a zoom of 0.5, and at a barrel
distortion of 0.6 with a zoom of 0.5. Rows further outside the envelope are flagged earlier than with 8
slots. In the stress run of the testbench the ramp meshes flag 47 of their 126 rows outside the envelope,
the count that the cycle model gives for them row by row, against 103 with 5 slots and 29 with 8.

Latency budget
~~~~~~~~~~~~~~

A 2048-word read takes 9.05 ns from the clock to data out at the slow corner. With 5% derate that is
9.50 ns of the 11.41 ns that remain after 350 ps of uncertainty, so the read data is registered at the
macro's pin edge and crosses to the filters in the next cycle. The mesh macro needs 6.48 ns.

Stage rule
~~~~~~~~~~

Every register-to-register stage must arrive within 90% of the period, 10.584 ns at the slow corner,
with the SRAM reads set aside. The delay of a stage is the data path from the clock pin of the launching
register plus the setup time of the capturing register, without clock latency or uncertainty, and
``make stage-table`` measures it for every register of the block (verification plan, Stage table).

The ordinary setup check does not hold this rule. A path that the tree gives a later capture clock
passes setup with a longer data path, and on the first placement of the 6-slot caches the tag compare,
the read issue, the write commit and the tap select came out of setup repair 0.5 to 0.97 ns past the
limit. The flow therefore runs a repair pass of its own after each setup repair, from detailed placement
to the ECO (``flow/stage_rule.tcl``). It times the block on an ideal clock of 90% of the period without
uncertainty, keeps the SRAM reads out of it, and reads the constraints again afterwards, so that the
setup and hold repair behind it work on the true clock. The pass keeps the same margin as the setup
repair of its stage.

Clocks and test
---------------

There is one clock, ``clk``. Mode ``func`` runs at 11.76 ns and mode ``shift`` at 40 ns with
``scan_mode`` = ``scan_en`` = 1. Every flop is a scan flop in one of 8 chains, stitched by placement.
Four groups of registers are clock-gated as a whole: the line datapath (coordinates, tap request logic,
filters and output pipeline), the write packing, the configuration parser and the mesh vertical
interpolation. The five macros and their pin-edge registers stay on the free-running clock, because
each macro serves reads and writes through one ``A_CLK``, and ``A_MEN`` idles a macro instead.

Besides these, 32 gates serve registers that load on an enable, each a group of 18 flops or more:

- each of the 6 crossing register slots of each tap cache (64 flops), below the line gate
- each of the 2 write buffer entries of each tap fetch (88 flops after synthesis) and its write
  pointer (18 flops)
- the line period (24 flops) and the row context (40 flops) of the line control

Every gate is an ``sg13g2_slgcp_1`` behind ``rect_clock_gate``, and ``scan_en`` opens it in shift.

The clock tree is planned by level. A leaf cluster holds at most 8 sinks, the kit's fanout limit,
within 100 um, and is driven by an ``sg13g2_buf_2``. Over all flops of the placed database the
seventh-nearest flop lies 23 um away in the median and 30 um at the 90th percentile, but a branch
holds only part of them. With a limit of 60 um the free-running branch formed 240 clusters of its
1,263 sinks, 5.3 on average, and with 100 um it forms 183 (6.9 on average), while the line branch
forms 511 of 3,976 (7.8), in the clock-tree trials of run 13's record. Trunks use ``sg13g2_buf_8`` every 200 um, which keeps a trunk's slew within about
0.2 ns at the slow corner, and no dummy load is added. A leaf whose registers would see more than
0.19 ns of clock slew at the slow corner is upsized to ``sg13g2_buf_4``, because the sign-off holds
every clock pin to 150 ps at the typical corner and the slow corner's slew is about 1.4 times the
typical one here. Each clock gate is moved to the centroid of its sinks before the tree is built.
The macros, their pin-edge registers and the free-running registers hang on the ungated branch, and
each macro's ``A_CLK`` is fed from one level above the leaf of its wrapper's registers, so that it
is never later than those registers.

Balancing chains
~~~~~~~~~~~~~~~~

The tree builder balances the gated branches against the free-running one only coarsely. The
clock-tree stage therefore puts a chain of ``sg13g2_buf_2`` (``clock_delay_*``) in front of the clock
pin of each gate whose registers arrive early, towards the mean of the ungated registers. Release 1.2
has 11 chains of 25 buffers, all on the ungated branch. The write gate and the slot gates, which hang
below the line gate, have none.

``make balance-chains`` reports the chains at each corner on that corner's SPEF, and takes their power
from the sign-off table at the typical corner. A chain's delay runs from the input of its first buffer
to the gate's clock pin. Its share is that delay times the registers behind it, divided by all 5,818
registers, which is how far the mean insertion would fall without the chain. Release 1.2, run 19:

==============  =======  ========  =========  ======  ======  ======  ===========  =======
gate            buffers  levels    registers  delay (ns)              share, slow  power
--------------  -------  --------  ---------  ----------------------  -----------  -------
\                                             slow    typ     fast    (ns)         (uW)
==============  =======  ========  =========  ======  ======  ======  ===========  =======
line                  4  6 to 9        3,987   0.432   0.267   0.179        0.296    8.804
configuration         5  15 to 19        204   0.573   0.354   0.232        0.020   10.968
mesh                  4  16 to 19        259   0.426   0.263   0.177        0.019    9.291
period                3  22 to 24         20   0.301   0.188   0.128        0.001    6.755
context               2  22, 23           45   0.240   0.146   0.096        0.002    4.762
left entry 0          1  23               88   0.116   0.072   0.048        0.002    2.512
left entry 1          1  23               88   0.117   0.073   0.048        0.002    2.576
right entry 0         1  23               88   0.117   0.073   0.048        0.002    2.491
right entry 1         1  23               88   0.120   0.074   0.049        0.002    2.624
left pointer          1  25               18   0.127   0.077   0.050        0.000    2.391
right pointer         2  22, 23           18   0.239   0.146   0.097        0.001    4.729
total                25                4,903                                0.346   57.903
==============  =======  ========  =========  ======  ======  ======  ===========  =======

- The line gate's chain takes levels 6 to 9 of the tree, so the line gate sits at level 10, and its
  2,707 registers and the 1,280 registers of the 20 slot gates below it hang 4 levels deeper. The other
  chains sit at levels 15 to 25, in front of gates that already hang deep in the tree. The tree is 28
  levels deep, and would be 27 without the chains.
- The chains add to the mean insertion at every corner:

  =======  ==============  ===============  ==================
  corner   mean insertion  added by chains  without the chains
  =======  ==============  ===============  ==================
  slow     3.683 ns        0.346 ns         3.336 ns
  typical  2.271 ns        0.214 ns         2.057 ns
  fast     1.483 ns        0.143 ns         1.339 ns
  =======  ==============  ===============  ==================

- The 25 buffers draw 57.9 uW (40.9 uW internal, 17.0 uW switching their nets, 0.005 uW leakage), which
  is 1.1% of the clock network's 5.28 mW and 0.28% of the block's 20.59 mW. Each chain sits in front of
  its gate, so it toggles in every cycle whether the gate is open or not.

Without a chain, its registers are clocked earlier by the chain's delay. The report takes that delay off
their arrival and off the slack of the paths between them and the free-running registers and macros,
and leaves everything else as it is. Hold slack of the paths out to the free-running clock and setup
slack of the paths in from it lose the delay:

==============  =====================  =====================  =====================  =====================
gate            vs ungated mean, slow  hold out, slow         hold out, fast         setup in, slow
--------------  ---------------------  ---------------------  ---------------------  ---------------------
\                now / without (ns)     now / without (ns)     now / without (ns)     now / without (ns)
==============  =====================  =====================  =====================  =====================
line            -0.038 / -0.470         0.312 / -0.120         0.060 / -0.119         0.298 / -0.134
configuration   +0.056 / -0.517         0.220 / -0.353         0.062 / -0.171         2.680 / 2.107
mesh            +0.024 / -0.402         0.321 / -0.104         0.058 / -0.119         4.260 / 3.835
period          -0.132 / -0.433         0.630 / 0.328          0.270 / 0.141          3.587 / 3.286
context         -0.017 / -0.257         0.449 / 0.209          0.125 / 0.030          2.483 / 2.243
left entry 0    -0.058 / -0.174         0.211 / 0.096          0.089 / 0.041          5.015 / 4.899
left entry 1    -0.070 / -0.187         0.212 / 0.095          0.073 / 0.024          5.241 / 5.124
right entry 0   -0.095 / -0.212         0.177 / 0.060          0.072 / 0.024          4.631 / 4.513
right entry 1   -0.078 / -0.198         0.196 / 0.076          0.082 / 0.032          4.652 / 4.532
left pointer    -0.063 / -0.190         0.194 / 0.067          0.068 / 0.017          3.995 / 3.868
right pointer   -0.089 / -0.328         0.342 / 0.103          0.092 / -0.005         3.588 / 3.349
==============  =====================  =====================  =====================  =====================

Shortening the chains would save at most 57.9 uW and one level of the tree. It would cost:

- Hold on the paths from the line, configuration and mesh registers to the free-running registers and
  macros, which would fail at every corner, and at the fast corner also from the right pointer's
  registers. Hold repair would have to add delay to those paths, which the report does not estimate.
- Setup into the line branch, which would fall to -0.134 ns at the slow corner. The paths out of it
  would gain the same delay, and their 0.118 ns, the block's worst setup slack, would rise to 0.550 ns.
- The insertion figure. Release 1.3 must hold the mean insertion within 0.1 ns of release 1.2's at each
  corner (Design review, finding 16). Without every chain the mean falls by more than that at all three
  corners, and the line chain alone takes 0.296 ns off at the slow corner.

The gate enables lose the delay as well, but keep at least 4.794 ns of setup slack at the slow corner.
Only the period, context, entry and left pointer chains could go without a hold failure towards the
free-running clock, and each of them moves the mean by at most 0.002 ns at the slow corner. These
figures are first order, because a shorter chain also changes the load on its leaf net and the slew at
its gate's clock pin. Paths between two gated branches are not in the report.

The tree of release 1.3 was built anew with the 138 spare flops on the free-running branch, which
now holds 941 registers. The same stage put 12 chains of 33 buffers in front of the gates (the write
gate has one now, and the entry and pointer gates have two or three), which add 0.353, 0.218 and
0.146 ns to the mean insertion at the slow, typical and fast corners and draw 76.0 uW, 1.4% of the
clock network's 5.57 mW. The tree is 29 levels deep, and would be 27 without the chains (``make
balance-chains`` on run 22). We kept every chain. Without the line, configuration and mesh chains hold
towards the free-running clock breaks, and the others move the mean by a few picoseconds at most.

In release 1.4 the free-running branch came out shallower, the line gate needed one delay buffer
instead of a chain of 25, and the mean insertion fell 0.47 ns below release 1.2's at the clock-tree
stage. Five ``sg13g2_buf_4`` between the ``clk`` port and the root now bring the register mean back to
3.746 ns at the slow corner at that stage (``flow/cts.tcl``, Root delay). The 18 chains hold 37 buffers,
add 0.162, 0.099 and 0.064 ns to the mean at the slow, typical and fast corners and draw 74.0 uW
(``make balance-chains`` on run 23). The root buffers move every register by the same delay, so they
change neither skew nor register-to-register timing.

Floorplan
---------

The outline is a rectangle of 1.6:1, long axis west to east, at 54% utilization of cells and macros
together. The macros take 2.117 mm2 (four 784.48 x 626.70 um band macros and one 784.48 x 191.34 um mesh
macro). The synthesis of the frozen RTL gives 45,835 cells of 0.640 mm2 once the ABC buffers are
removed, so the core is (2.117 + 0.640) / 0.54 = 5.105 mm2, which is 2855.04 x 1787.94 um after snapping
to sites and rows (1.597:1). With margins of 10.08 um (21 sites) east and west and 11.34 um (3 rows)
north and south, the die is 2875.20 x 1810.62 um, 5,205,895 um2. The outline is fixed at RTL freeze,
so the flow takes the die and the core as figures from its settings and no longer derives them from the
synthesized area. The first full synthesis had given
71,465 cells and a 3031.68 x 1893.78 um core, until the tap fetch and the mesh fetch were reduced.

====================  ===============  =============  ==============================
instance              corner           orientation    pin edge faces
====================  ===============  =============  ==============================
u_band_left_even      north-west       R0             south, into the west channel
u_band_left_odd       north-east       R0             south, into the east channel
u_band_right_even     south-west       MX             north, into the west channel
u_band_right_odd      south-east       MX             north, into the east channel
u_mesh                north, centre    R0             south, into the centre
====================  ===============  =============  ==============================

- The band macros sit flush with the core edges in the four corners, so the logic gets an H-shaped
  region. The centre is 2855.04 - 2 x 784.48 = 1286.1 um wide over the full height, and the west and
  east channels are 1787.94 - 2 x 626.70 = 534.5 um high.
- Each macro has a 20 um halo and a hard placement blockage of the same size.
- Inputs, the clock, the reset and the scan pins are on the west edge, outputs on the east edge, both
  within the channels' height on Metal3. No pin is on the north or south edge.
- Signals are routed on Metal2 to Metal5. Metal1 carries the rails and the cell pins. TopMetal2 is left
  to the SoC.
- Local density is held to 0.65 in 100 um tiles after detailed placement. About 70% of a tile routes on
  Metal2 to Metal5. Setup repair runs in the placement stage, and the clock tree and hold repair add about
  7% of cell area after it, so a placed tile may hold 0.70 / 1.07 = 0.65. The 7% is an estimate until the
  first clock tree run measures it.

Power grid
----------

The block has VDD and VSS only. Metal1 follows the rows. TopMetal1 carries vertical stripes, 2.2 um wide
at a 75.6 um pitch, over the whole core, and these stripes are also the block's supply pins. The SRAM
supplies (VDD! and VDDARRAY! on VDD, VSS! on VSS) are upright Metal4 straps, so Metal5 stripes, 2.0 um
wide at a 40 um pitch, cross every macro and connect up to TopMetal1. The 40 um pitch puts a VDD stripe
inside the 38.8 um periphery strip of each macro, the only place that VDD! reaches. Static IR drop must
stay within 3% on each rail.

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a late functional fix of the event, enable or
configuration logic can be made in the metal layers alone. They are placed by ``flow/spares.tcl`` right
after global placement, before the chains are stitched.

We size the grid from the budget. Spares and their tie cells may take at most 3% of the placed cells
and of the cell area, which on release 1.2 (54,446 cells, 847,621 um2) is 1,633 cells and 25,429 um2.
A group of 17 spares and 4 tie cells is 21 cells and 304.8 um2, so the budget allows 77 groups by count
and 83 by area. The groups go only where global placement has put logic. The core is cut into 16 x 10
tiles of 178.4 x 178.8 um, and a tile whose area outside the macro halos holds at least 5% cell area
is filled. 69 tiles are filled, 1.853 mm2, which 77 groups would cover at a pitch of 155 um. We keep
the tiles' own pitch of about 178 um and put one group at the centre of each filled tile, 69 groups of
1,449 cells and 21,033 um2. The south of the centre and the corners beside the mesh get none, because a
spare flop there would stretch the free-running branch of the clock tree and move every register's
insertion.

Each group holds:

===============================  =====  ==============================================================
cell                             count  use in a fix
===============================  =====  ==============================================================
``sg13g2_inv_1``                 2      polarity of an enable or event
``sg13g2_nand2_1``, ``nor2_1``   1, 1   enable and event terms
``sg13g2_and2_1``, ``or2_1``     1, 1   enable and event terms without an inversion
``sg13g2_a21oi_1``, ``o21ai_1``  1, 1   a term added to an existing condition
``sg13g2_mux2_1``                1      a configuration field or a next-state choice
``sg13g2_xor2_1``                1      a polarity that a field selects, an edge detect
``sg13g2_buf_4``                 1      a long new wire or a new load on a weak net
``sg13g2_dlygate4sd1_1``         2      hold on a new short path
``sg13g2_antennanp``             2      antenna on a new long wire
``sg13g2_sdfrbpq_1``             2      a new register of the event logic, with reset
``sg13g2_tielo``                 4      ties for the 28 inputs, 8 at most each
===============================  =====  ==============================================================

A metal-only change can add no cell, so the delay cells and diodes are part of the group. The fix of
the event logic in release 1.1 needed three gates and one ``sg13g2_dlygate4sd1_1`` for hold at the fast
corner, and a new long wire may need a diode.

- A group fills three rows about 34 um wide at the nearest place to the tile centre where all three
  rows are free of halos, and its cells are locked.
- Every input is tied low and every output left open. The supplies are connected first and then the
  logic cells, the tie cells and the tie nets are marked dont_touch, because the supply connection
  passes over dont_touch cells.
- The flops are scan flops of the design's own type. D is tied low, the clock comes from the
  free-running branch, the reset from the synchronized reset (on a leaf that the placement stage's
  electrical repair builds with the rest of the reset tree), and the scan enable from ``scan_en``. They are stitched into the
  eight chains with the other flops and timed for recovery and removal with the rest. They are not
  dont_touch, since the tree builder stops on a dont_touch sink.
- Every placed logic cell must lie within 3 tile pitches (536 um, Manhattan) of a group's centre. A cell
  in a filled tile is within one pitch of its own group, and a cell in a tile next to a filled one, the
  diagonal ones included, is within three.
- ``make check-spares`` holds the final database to all of this, and the hand-off set lists every spare
  with its cell, group and place (integration notes, Release 1.3).

On release 1.3's final database (run 22) the spares and ties are 2.58% of 56,106 placed cells and
2.41% of 870,943 um2 of cell area. The farthest logic cell lies 385 um from a group (an output port
buffer at the east edge), and 99% lie within 168 um. The spare flops hang 25 or 26 buffers below
``clk`` on the free-running branch, and the farthest reset leaf that the placement's repair built
for one of them is driven from 347 um away, which the recovery check of the sign-off times. The worst
100 um tile of the centre holds 0.645 of cell area after detailed placement (release 1.2: 0.627),
within the 0.65 of the floorplan check. The mean insertion at the clock-tree stage, on placement
wires, moved by +0.015, +0.008 and +0.005 ns at the slow, typical and fast corners against release
1.2's tree.

Power
-----

Power is the sign-off's figure: the final netlist with extracted parasitics at the typical corner, and
the activity of a gate-level run of the workload (``+test=workload``, 60 frames a second, rows of 1,728
cycles). ``make power-report`` breaks the sign-off's per-instance table down by kind, by clock branch
and by unit.

Release 1.1 (run 12, 36.09 mW) by kind:

=====================  ======  ======
kind                    cells      mW
=====================  ======  ======
clock-tree buffers      1,395  16.807
dummy loads               359   0.792
clock gates                 4   0.011
flops                   5,818  12.020
combinational          51,082   5.018
macros                      5   1.447
=====================  ======  ======

Every tree buffer was an ``sg13g2_buf_16``. The clock network (tree, dummy loads and gates) drew
17.61 mW. By branch, with each gate's open fraction on the workload:

=====================  =====  =====  ========  ==========  =======
branch                  open  flops  flops mW  tree cells  tree mW
=====================  =====  =====  ========  ==========  =======
free-running           1.000  1,263     4.199         543    8.192
line gate              0.522  3,980     7.279       1,020    8.688
mesh gate              0.263    259     0.245          83    0.304
write gate             0.730    112     0.263          32    0.422
configuration gate     0.001    204     0.033          80    0.002
=====================  =====  =====  ========  ==========  =======

The two tap fetch units drew 9.88 mW of the rest, most of it in flops that are clocked in every cycle
of their branch but load only on a returned word or a pushed write.

Release 1.2 changes, with the saving expected before each change and the one measured after it:

======================================  ===========================  =============================
change                                  expected saving              measured saving
======================================  ===========================  =============================
tree by level, no dummy loads           11.1 mW (clock network       11.27 mW (run 13: 24.82 mW,
                                        17.57 to 6.50 mW)            clock network 6.54 mW)
28 gates on 1,733 flops                 3.7 mW in flops, about       4.23 mW (run 18: 20.59 mW),
                                        1 mW in their leaves         2.84 mW of it in flops
macro tie cells shared                  none (908 fewer cells)       none (1,043 tie cells to 135)
======================================  ===========================  =============================

The tree's figure is ``scripts/clock_power.tcl`` on trial clock-tree databases, which gave 17.57 mW for
release 1.0's tree against the sign-off's 17.61 mW. The gating figure takes each group's flop power
per flop from run 12 (1.83 uW on the line gate, 3.32 uW free-running) and the share of clock edges that
the group loses (from 90.5% to 99.9%). Both are estimates on placement wires. Recovery of power on
setup slack was not run, because the combinational logic draws about 5 mW and the stage rule would have
to be held by constraints.

Release 1.2 (run 18, 20.59 mW) by kind and by branch, the new gates grouped:

=====================  ======  ======
kind                    cells      mW
=====================  ======  ======
clock-tree buffers      1,426   5.241
clock gates                32   0.041
flops                   5,818   8.924
combinational          46,947   4.939
macros                      5   1.446
=====================  ======  ======

=====================  =============  =====  ========  ==========  =======
branch                 open           flops  flops mW  tree cells  tree mW
=====================  =============  =====  ========  ==========  =======
free-running           1.000            803     2.769         300    2.619
line gate              0.522          2,707     5.100         470    2.106
20 slot gates          0 to 0.031     1,280     0.344         446    0.107
4 entry gates          0.046            352     0.152          88    0.056
2 pointer gates        0.095, 0.097      36     0.014          12    0.014
period, context gates  0.001             65     0.003          16    0.002
mesh gate              0.263            259     0.242          53    0.115
write gate             0.730            112     0.263          30    0.263
configuration gate     0.001            204     0.033          43    0.002
=====================  =============  =====  ========  ==========  =======

The slot gates open in at most 3.1% of the cycles of ``clk`` and the entry gates in 4.6%, against
52.2% and 100% for the same flops before. The clock network is now 5.28 mW, of which the free-running
branch's tree is 2.62 mW and the line gate's 2.11 mW.

Release 1.3 (run 22, 21.37 mW) adds the spares. Its power by kind, against release 1.2:

=====================  ===============  ===========  ===========
kind                   cells, 1.2/1.3   1.2 (mW)     1.3 (mW)
=====================  ===============  ===========  ===========
clock-tree buffers     1,426 / 1,465    5.241        5.529
clock gates            32 / 32          0.041        0.041
flops                  5,818 / 5,956    8.924        9.426
combinational          46,947 / 47,984  4.939        4.927
macros                 5 / 5            1.446        1.446
=====================  ===============  ===========  ===========

The 138 spare flops are clocked in every cycle and draw 0.51 mW. Their leaves add 0.29 mW to the
free-running branch's tree, which is now 2.91 mW for 941 flops and the macros. The spare logic cells,
delay cells, diodes and tie cells have tied inputs and draw only leakage, 0.15 uW in all.

Release 1.4 (run 23, 21.50 mW) adds a word slot to each cache and 8 spare flops:

=====================  ===============  ===========  ===========
kind                   cells, 1.3/1.4   1.3 (mW)     1.4 (mW)
=====================  ===============  ===========  ===========
clock-tree buffers     1,465 / 1,584    5.529        5.498
clock gates            32 / 36          0.041        0.044
flops                  5,956 / 6,335    9.426        9.692
combinational          47,984 / 49,137  4.927        4.820
macros                 5 / 5            1.446        1.446
=====================  ===============  ===========  ===========
