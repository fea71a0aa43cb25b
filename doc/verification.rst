SZEGED-RECT verification
========================

The block is verified by a self-checking top-level testbench, ``szeged_rect_tb``, and a bit-exact
reference model in Python, ``model/rect_model.py``. Both are written from the SZEGED-RECT specification
and the SZEGED-RECT interface, not from the RTL. The bench drives the input stream, predicts every output
beat and every ``status_error`` pulse at its exact edge, and compares all outputs in every cycle. A
second bench, ``szeged_rect_cut_tb``, covers refused packets whose configuration beats resume after a
cut (Runs resumed after a cut).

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
mutant_slots   -2.5 degree rotation with barrel distortion (k1 = -0.06), moved up by 320 rows, both
               cameras, written by ``tests/cases/mutant_slots.py``
four_misses    left source fixed at x = 167.5, y step 1/16 pixel, right camera all border
barrel         barrel distortion k1 = -0.06 about the image centre, both cameras
row_turn       left source turning in y every grid column at up to 1.5 pixels a step in x, right
               camera all border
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
``+test=envelope``              the three corner meshes, mutant_slots with W = 1280, H = 71 and     404,761
                                B = 0, four_misses and barrel (four misses of one macro in a beat),
                                row_turn and row_turn_b (a turn in y at a row boundary)
``+test=lanes``                 1 degree rotation with 5% zoom, W = 1280, B = 23                    36,428
``+test=outside``               outside mesh, W = 256, H = 60, rows 0-53 outside the envelope       78,156
``+test=stress``                corner mesh (H = 32), then ramp and ramp_zigzag (H = 64),           298,667
                                W = 1280, B = 23, input rows back to back
``+test=border``                both border meshes, random input gaps                               21,063
``+test=sizes``                 W = 2, 6 and 1280, H = 1 and 3, next frame at minimum blanking      25,237
``+test=errors``                every error event and collision of the interface, a mesh write      96,886
                                during the mesh fetch of beat 768, last refused packets cut by
                                pixel beats (``refused_cut``)
``+test=reset +seed=1``         resets in mid-traffic from random points                            43,499
``+test=reset +seed=2``         the same with other reset points and phases                         42,379
==============================  ==================================================================  ==========

Tap cache misses
~~~~~~~~~~~~~~~~

Three meshes of the envelope run hold the word caches at their limits, and every row of them is inside
the envelope, so none may be flagged:

- four_misses (W = 1152, H = 40, B = 6): from output row 10 on, the first preload beat of every row
  needs four words of the even left macro in one cycle with the queue empty (rows 0 and 2, words 20 and
  21). The direct read and the two queue entries take three, and the fourth must get no slot until a
  later beat asks for it again. A fourth slot allocated without a queue entry would stay pending, and
  every row from row 10 on would be flagged.
- barrel (W = 1280, H = 80, B = 23): the barrel distortion of the envelope sweep (k1 = -0.06, no
  rotation, zoom 1.0) meets the same case in row 71.
- row_turn (W = 646, H = 28, B = 0): in row 27 the left source turns in y at x = 640 while its taps move
  from rows 8 and 9 to rows 7 and 8 and back, at up to 1.5 pixels a step in x. The odd macro then needs
  six words within five cycles, which 5 slots cannot hold.

The right camera of all three points far below the image, so every right pixel is border. The meshes
are grid values typed in ``model/mesh_gen.py``. On the RTL of release 1.3 the envelope run fails at row
10 of four_misses, and ``+test=mesh`` runs of the other two fail at row 71 of barrel and row 27 of
row_turn. With only the allocation mended, row_turn still fails at row 27.

Line period
~~~~~~~~~~~

``+test=long_period`` sends W = 64, H = 800, B = 1 with the identity mesh and holds input row 799 back,
so that T(799) - T(798) = 2^20 + 5000 = 1,053,576 cycles. Output row 799 must then start that many
cycles after T(799), and its first beat must come 14 edges later. A counter of 20 bits starts it 5000
cycles after T(799), which the RTL of release 1.3 does.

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
- packets refused during a frame and cut by pixel beats (``refused_cut``, below)

Refused packets cut by a pixel beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model and the bench had treated a packet refused during a frame as ignored up to its tlast, so they
expected one event even when pixel beats of the frame came between its configuration beats. The RTL
ends a refused packet at the first beat with ``s_axis_tuser[1]`` clear, as it does a parsed one, and
raises one event for every run of configuration beats that follows such a cut while the frame is
active. The SZEGED-RECT interface (sections Configuration packet and Collisions) now defines the cut as
ending the refused packet. Otherwise a refused packet without a tlast would swallow the first packet
after the frame. The model and the bench scoreboard follow that rule, and the RTL is unchanged.

The case ``refused_cut`` ends the error run and also runs alone as ``+test=refused_cut``. With W = 64,
H = 2 and B = 0 it sends:

- a refused packet of 3 beats after beat 399 of input row 0, cut by beats 400 to 799
- a refused packet of 5 beats, cut by the rest of the row
- a refused packet of 2 beats after input row 1, still open at the end of the frame and cut by one
  pixel beat after it, which is itself ignored
- a 10-beat packet, which must be parsed and rejected, then a good packet (W = 128, B = 1) and a
  frame that uses it

Besides the scoreboard, the case lists its four pulse edges by the E+3 rule and compares them with the
pulses seen from the frame start to six edges after the rejected packet's tlast. The record of pulse
edges and its check (``pulse_at`` and ``expect_pulses``) came with the release 1.1 tests. They are now
part of release 1.0's bench, so the patch no longer adds them.

The case passes on the release 1.0 RTL, alone and in the error run, and on the patched copy of release
1.1 (see Release 1.1):

=============================  =========  =========  ============  ============  ==========
run                            cycles     cycles     rows checked  pulses        result
                               before     after      before/after  before/after
=============================  =========  =========  ============  ============  ==========
``refused_cut``, release 1.0   \-         8,943      \- / 4        \- / 4        BENCH PASS
``errors``, release 1.0        87,972     96,886     37 / 41       26 / 30       BENCH PASS
``errors``, release 1.1        185,103    194,024    65 / 69       86 / 90       BENCH PASS
=============================  =========  =========  ============  ============  ==========

We checked the case against the old rule with a scratch copy of the bench whose scoreboard keeps
ignoring a refused packet up to its tlast. On the release 1.0 RTL both runs fail there, in the case
alone at::

    MISMATCH test=refused_cut cycle 1996: status_error expected 0, got 1
    MISMATCH test=refused_cut cycle 3766: status_error expected 0, got 1
    MISMATCH test=refused_cut cycle 3816: status_error expected 0, got 1
    BENCH FAIL

and in the error run at cycles 89,939, 91,709 and 91,759. The three pulses are those of the second and
third refused packets and of the rejected packet, which the old rule did not expect. The pulse list
passes on that copy, because it does not use the scoreboard.

The bench does not run the Python model, so we printed every beat and every pulse of the case and of the
error run from another scratch copy of the bench on the release 1.0 RTL and fed the beats to the model
edge by edge. The model's events and the pulses agree at every edge, apart from the pulses of flagged
rows. The model of the previous commit misses the same three pulses as the scratch bench.

``make test`` at commit fce606e passed the lock, design, bench, coverage and mutant checks. The twelve
runs took 11.7 s of simulation together. Coverage reaches 100% of lines and 99.4% of branches, and the
mutant check caught 28 of 30 and 17 of 20 with the five survivors of the Mutants section. The gate-level
runs were not repeated for this change.

Runs resumed after a cut
~~~~~~~~~~~~~~~~~~~~~~~~

A second testbench, ``szeged_rect_cut_tb`` in ``tb/szeged_rect_cut_tb.sv``, follows a refused packet cut
by pixel beats to the point where its configuration beats resume, during the frame, on its last output
beat and after it. It has no scoreboard. The bench books the expected output beats and pulse edges while
it drives, compares every output at every edge by the rules of the main bench, and counts pulses and
output rows by case. Of the engine state it keeps only the configuration, whether a frame runs and
the edge at which it ends.

Packet A is the identity mesh with W = 16, H = 2 and B = 0, and border 0x5A. Packet B has W = 24, H = 3
and B = 1, border 0xA5, and shifts the left camera by +3 pixels in x and the right camera by +1 row at
every mesh point, so every output pixel is an input pixel and is checked exactly.

=========================  ==============================================================================
case                       content
=========================  ==============================================================================
``setup``                  packet A and one frame
``cut_resumed_active``     a frame on A with four runs of packet B: 3, 4 and 1 beats in input row 0, each
                           cut by pixel beats, and 5 beats in row 1 ended by a tlast. Then a frame with
                           no packet, which must still run on A.
``cut_resumed_at_end``     6 beats of B in row 0, cut by pixel beats, and the other 1174 beats from the
                           edge of the last output beat of the frame, which must be refused. Then a frame
                           on A.
``cut_resumed_after_end``  the same with the rest one edge later, which must be parsed and rejected, then
                           two frames of two rows with no output
``restore``                packet B and one frame of four input rows
=========================  ==============================================================================

The frame starts of an unconfigured engine raise an event when the bench runs with ``+release=1.1``,
the default, and none with ``+release=1.0``. We ran it on the RTL, on release 1.0's RTL from commit
b027010 and on a copy of the RTL patched with ``tests/cases/cut_reject_lost.patch``, which drops the
event of a packet rejected at its tlast. Each run takes 30,596 cycles, 4.5 s in Icarus and 0.1 s in
Verilator. The runs on the RTL and on the patched copy were made in both simulators with the same
result, and those on release 1.0 in Icarus only. Pulses and output rows by case, in the order of the
table above:

=========================  ===========  =============  =============  ==========
RTL                        expectation  pulses         output rows    result
=========================  ===========  =============  =============  ==========
release 1.1                1.1          0, 4, 2, 4, 0  2, 4, 4, 2, 3  BENCH PASS
release 1.0                1.0          0, 4, 2, 2, 0  2, 4, 4, 2, 3  BENCH PASS
release 1.0                1.1          0, 4, 2, 2, 0  2, 4, 4, 2, 3  BENCH FAIL
release 1.1, patched copy  1.1          0, 4, 2, 3, 0  2, 4, 4, 2, 3  BENCH FAIL
=========================  ===========  =============  =============  ==========

On release 1.1 the four pulses of ``cut_resumed_after_end`` are the refused head of the packet, the
rejected rest and the two frame starts. Release 1.0 gives the first two only, and with the release 1.1
expectation it fails at the two frame starts::

    MISMATCH case=cut_resumed_after_end edge 19096: status_error 0, expected 1
    MISMATCH case=cut_resumed_after_end edge 21676: status_error 0, expected 1

The patched copy loses the pulse of the rejected rest::

    MISMATCH case=cut_resumed_after_end edge 19089: status_error 0, expected 1
    MISMATCH case=cut_resumed_after_end: pulse or output row count differs
    BENCH FAIL

A failing run ends with ``$fatal``, so both simulators exit non-zero. ``make check-cut`` runs the bench
on the RTL in Icarus, with the kit's SRAM models and the behavioural clock gate of the four-state
check, and ``make check-cut-bad`` runs it on the patched copy and must see ``BENCH FAIL``. The run on
release 1.0 took the RTL files from commit b027010 with ``+release=1.0``. Icarus prints its usual notes on constant selects in ``always_*``
processes while it compiles the RTL.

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

The two ramp meshes then raise the load row by row. With 6 slots and a 2-entry queue per macro the RTL
flags rows 32 to 39 and 41 to 63 of ramp and rows 47 and 49 to 63 of ramp_zigzag (47 in all). The rows
before them are outside the envelope but unflagged, so they must be exact. With 5 slots and the
allocation of release 1.3, 103 rows were flagged, so this run now checks more unflagged rows outside
the envelope. Rows near the onset read band rows that were written while the write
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

On the RTL all twelve runs pass. They took 29 s of Verilator together in the sign-off of run 23, on a
machine shared with other runs, against the sign-off's aim of 40 s. In the outside run the RTL flags rows
2 to 15 and produces every other row exactly.

Mutants
-------

The mutant check draws its mutants from the frozen RTL (commit f32a34d) with the default seed. A run
(``signoff run signoff/szeged_rect.toml --only lock,design,bench,coverage,mutants``) on the
release bench caught 26 of 30 mutants over all modules and 17 of 20 in control logic, with the same
seven survivors as the release run. One mutant (number 13, the test pin of a clock gate) was set aside
by the check's rule and redrawn, and three (numbers 3, 10 and 104) were proved equivalent. The earlier
text counted thirteen set aside, a misreading of the check's note, which lists mutant 13.

A run on the bench of this section catches 28 of 30 and 17 of 20, as do the full runs of both releases
in run 12. Two survivors are now
caught by the envelope run. The other five cannot change any output, for the reasons below, and each
reason is backed by a probe of the internal signals that it rests on.

=======  ===============================================  ============================================
mutant   change                                           outcome
=======  ===============================================  ============================================
11       right write packer: bit 4 of byte 0 inverted on  no output can change, write probe
         every write beat that does not load byte 0
18       left odd cache: bit 1 of the half row in the     caught by ``+test=envelope``
         tag of slot 4 set at every line clock edge that
         does not take the slot
19       left odd cache: ``xa_word1`` not reset           no output can change, cache probe
27       right odd cache: ``busy[3]`` counts down by 0,   caught by ``+test=envelope``
         so slot 3 stays busy from its first use until
         a flush or a reset
91       ``armed`` never set                              no output can change, line and cache probes
97       pin-edge register of the mesh SRAM loaded in     no output can change, mesh and line probes
         every cycle
109      mesh start whenever the input column counter     no output can change, line probe
         stands at 768
=======  ===============================================  ============================================

The earlier reading of mutant 27 had the busy count stepping by 2. Yosys reduces the constant of
``busy[s] - 3'd1`` to one bit, so the inverted bit subtracts 0, and the slot is lost rather than freed
early.

Slot edge
~~~~~~~~~

Mutant 27 leaves the right odd cache with four slots. Mutant 18 renames slot 4 of the left odd cache
one cycle after the slot is taken (when bit 2 of its row is clear), so the next beat misses the word
that the slot holds and asks for it again. Both cost a slot only when all five are in use. In the
cycle model no row of the corner mesh misses with four slots, and the ramp rows that do are outside
the envelope, where a flag is allowed, so the stress run could not see either mutant.

The envelope sweep with four slots and a 2-entry queue (``model/envelope_sweep.py --slots 4``) flags 20
sampled rows inside the envelope. One of them is row 390 of the -2.5 degree case with barrel distortion
(k1 = -0.06) at B = 0. Its source rows fall by about one row in 23 pixels and are clamped to the band at
both ends, and input row 391 is written into the odd macros while the row reads them. ``mutant_slots``
is this mesh on both cameras, moved up by 320 rows, a multiple of 64 and of 8, so that grid rows, row
parity and the half-row bits of the tags are the same as in the sweep. Every row is inside the envelope,
and the cycle model (``model/tap_fetch_cycle.py``) misses 2 beats of row 70 in each camera with four
slots and none with five. The envelope run sends the mesh after the corner meshes with W = 1280, H = 71
and B = 0.

The unmutated RTL passes with no flagged row. Both mutants fail on the row in the mutant check of
that run, whose ``mutants/runs/18.log.cmd`` and ``27.log.cmd`` repeat the envelope run with
``+verilator+rand+reset+1`` and ``+signoff_mutant=18`` or ``27``::

    MISMATCH test=envelope cycle 135678: row 70 is inside the envelope but flagged
    BENCH FAIL

The envelope run grows from 42,986 to 135,704 cycles.

Survivors without an effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutant 11 inverts the held bit 4 of byte 0 in every write beat of bytes 1 to 7. A word is pushed
  with the beat of its byte 7, and bytes 1 to 6 of the same word come between the load of byte 0 and
  the push, so the bit has been inverted six times and is back. A row starts at byte 0, and an abort
  or a reset can only cut a word, after which the next word loads byte 0 again. The write probe
  checks that every write beat carries byte 0 or the byte after that of the previous write beat, in
  the same word.
- Mutant 19 leaves ``xa_word1`` at its start value until the first line clock edge after a reset.
  The register is loaded at every line clock edge, and ``need0`` and ``need1``, which are reset, change
  only at those edges. Every request, tag and duplicate check that reads ``xa_word1`` is qualified by
  them, and stage 11 uses the slot numbers of lane 1 in a macro only when lane 1 reads that macro, which
  is when ``need1`` was set. The cache probe checks that in every cycle with ``need0`` or ``need1``
  set, ``xa_word1`` holds the word sampled at the last line clock edge.
- Mutant 91 stops the line clock between the preload and the row start, from the end of the settle count
  after the last preload beat until the edge after the row start. In that gap the request stage of every
  cache is empty and every busy count is zero, so only the queue and the crossing registers could
  change. A preload read that waits on the write pointer (B = 0) stays at the head of the queue, and the
  free-running port issues it in every cycle. When the clock runs again its slot takes the word at the
  first edge and at most one more queued read follows, both before the first line beat reaches stage 11.
  The cache probe checks, in the gap, that the request stage is idle, and, at every row start, that no
  preload read is queued or pending. With the clause of ``armed`` removed in a scratch copy of the RTL,
  that second check fails in the bands run at the far_right frame with the input pause (one read queued,
  slot 1 pending), while the mutant itself passes that run in the mutant check.
- Mutant 97 loads the mesh pin-edge register in every cycle instead of after each read. The mesh fetch
  takes the register only three phases after each of its 16 reads, which come on consecutive cycles,
  so at those phases the register holds the word of that read in both versions. A write displaces a
  read only in the collision of the interface (Collisions, mesh write against mesh read), while no
  frame is active, and the words then go only into the V of the abandoned row. The mesh probe fails on
  a displaced read during a frame, and the line probe requires a new mesh start between a displaced
  read and the next preload. The error run now makes this collision.
- Mutant 109 starts a mesh fetch and loads the row context whenever the input column counter stands
  at 768, also in gaps between beats, in rows before the band and in rows after the last band row.
  Column 768 comes at least 768 cycles after the last tlast, when the previous row has ended, and
  before the preload at beat 1024. Such a start therefore repeats the fetch of the next row, whose own
  start follows at beat 768 of its band row, or fetches for a row that never starts. The line probe
  checks that at every such column 768 no row is running and no preload or beat is in flight, and that
  a mesh start of a band row comes between it and the next preload.

Probes
~~~~~~

The probes read signals inside the block, which the design's own bench may not do, and they would not
elaborate on the gate-level netlists, where the RTL hierarchy is gone. A define in ``design.json``
would reach every build of the bench, gatesim included. The probes are therefore a block at the end of
the testbench under ``RECT_PROBES``, and only the extra bench of the sign-off configuration sets that
define. It runs ``+test=bands``, ``+test=envelope``, ``+test=errors``, ``+test=reset +seed=1`` and
``+test=long_period``. The last one holds the line period of one frame above 2^20 cycles (Line period
below), which takes 3.1 million cycles, about as many as the twelve runs of the design's bench
together. It is a run of the extra bench so that the gate-level check does not repeat it eight times.
Note that it is therefore not among the release bars, and that the gate-level runs do not reach a line
period above 2^20 cycles.

The probe modules are bound to the RTL module types (``rect_line_control``, ``rect_tap_cache``,
``rect_tap_fetch`` and ``rect_mesh_ram``), and a failed check is an ``$error``. The coverage check
builds the extra bench on the RTL, where the binds attach. The mutant check builds it on its flat
netlist, which has no instance of these modules, so the binds attach nowhere, and gatesim does not
build it. Extra benches are left out at a release, so the probes are not part of the release bars. Each
run of the extra bench prints its counts after its verdict. In the coverage check of ``make test`` at
commit 3bc354e:

============  ============  ==========  ===========  =========  =============  ===============
run           cycles held   row starts  column 768   displaced  words in       stage-5 copies
              by armed                  sites        reads      byte order     checked
============  ============  ==========  ===========  =========  =============  ===============
bands         3,271         13          17           0          9,280          6,904
envelope      59,202        253         53           0          97,920         382,985
errors        16,673        69          4            2          24,918         11,508
long_period   1,239,498     800         1            0          256,000        115,128
reset 1       4,013         17          4            0          6,980          1,700
============  ============  ==========  ===========  =========  =============  ===============

Words count both cameras. Each held cycle is checked in all four caches.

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

The bench has more tests since run 11, so run 12 gives larger counts. Its gate-level runs on the final
netlists passed from all four starts with equal counts, every first beat matched in all four lanes:

==========  =====================================  =====================================
band B      release 1.0, ``make signoff``          release 1.1, ``signoff run --release``
==========  =====================================  =====================================
0           168                                    195
11          802                                    802
23          861                                    861
1, 2, 3,    40                                     40
5, 8
==========  =====================================  =====================================

Release 1.1 has 27 more rows at B = 0 from the frames of the new tests in the error run.


Release 1.1
-----------

Release 1.1 raises an error event for a frame start while the engine is unconfigured (SZEGED-RECT
interface, Errors). Up to commit 1e0baa5 the committed RTL, model, bench and cases stayed those of
release 1.0, and the changes of release 1.1 were one patch, ``eco/eco1.patch``. Release 1.2 folds that
patch into the sources, so the targets named in this section exist only at those commits. ``make eco-source`` takes ``rtl``, ``model``,
``tb``, ``tests/cases`` and ``design.json`` from the last commit into ``build/eco1/src``, applies the
patch without fuzz and rewrites the copy's ``design.json`` to name the copy's files, which
``signoff/szeged_rect_eco1.toml`` then reads. The target stopped on two broken copies of the patch, one
with a changed context line inside the RTL hunk and one with a changed first context line, which
``patch`` alone applies with fuzz 1.

The bench reads its meshes from ``tests/cases`` at the repository root, not from the copy, so a patch
that changed a mesh would not reach the runs. This patch changes no case file.

Bench and model
~~~~~~~~~~~~~~~

The scoreboard of the bench and ``model/rect_model.py`` schedule an event at E+3 for a frame start
sampled at E while the engine is unconfigured. A beat that cuts a packet is then handled like any beat
of an unconfigured engine, so a cutting frame start adds its event to the rejection in the same cycle.
The release 1.0 runs now expect the new pulse wherever they send such a frame start: the error run after
its rejected and cut packets, and both reset runs at E0+2 after a reset inside an input row.

The sign-off command takes at most twelve runs, so the new tests have no runs of their own. The error
run calls them one after the other after the release 1.0 cases, which takes it from 96,886 to 194,024
cycles. Each test starts with a reset, so it gives the same edges when run alone with ``+test=NAME``.
Besides the scoreboard, each test lists the edges at which it expects a pulse by the E+3 rule and
compares them with the pulses seen over a window around each case.

==================  =====================================================================================
test                cases
==================  =====================================================================================
``start_rejected``  frame start on the edge after packets rejected for length (10 and 1181 beats), W, H
                    and B, and after a packet cut by a pixel beat: two pulses on consecutive edges. A
                    frame start two edges after a rejection, whose frame is ignored. A frame start on the
                    edge after the tlast of a good packet, which begins a frame.
``start_cut``       frame starts that cut packets at beat 600, at the tlast position and after 1181 beats,
                    one pulse each. The rows of the ignored frame raise nothing, and the start of the next
                    frame gives its own pulse.
``start_packet``    a configured engine, then frame starts on the two edges after the first beat of a
                    packet (one pulse for the cut, one for the second start), packets of 2 to 4 beats cut
                    the same way, and a frame start with no packet
``start_reset``     frame starts at E0 to E0+3 after a reset of a configured engine, with pulses at E0+5
                    and E0+6 only. A frame after the reset, a reset inside a packet followed by a frame
                    start at E0+2, a reset one and two edges after a frame start (no pulse), and a frame
                    at E0+2.
``start_repeated``  frame starts on four consecutive edges, then on every other edge, one with tlast set.
                    Three frames with rows of 1280, 100 and 1300 beats, and three frames with 20% input
                    gaps, one pulse each.
``start_abort``     a short row 0 with no output row, then a one-beat packet and a frame start on the next
                    two edges: pulses on three consecutive edges. A short row during an output row, with
                    the flagged row's pulse at L, a packet beat at L+1 and frame starts at L+2 and L+3. A
                    long row with no row in progress, followed by a packet beat and two frame starts.
``start_early``     a one-beat packet on the last edge of a frame (refused) and a frame start on the next
                    edge (a frame). The same two beats one edge later (rejected, then an unconfigured
                    start). A frame start one edge before the first beat of a packet, which is refused
                    while the frame runs on the old configuration.
==================  =====================================================================================

The bench does not run the Python model. To check the model's event list, we printed every beat and
every pulse from a scratch copy of the bench on the patched RTL and fed the beats to the model edge by
edge. In the seven new tests, the error run and both reset runs, the model's events and the pulses
agree at every edge, apart from the pulses of flagged rows, which the model does not list as events.

Failing on release 1.0
~~~~~~~~~~~~~~~~~~~~~~

``make eco-tests-bad`` runs the patched bench on the release 1.0 RTL, one run for each new test, and
requires every run to end in BENCH FAIL with a missing ``status_error`` pulse. Each of the seven failed,
first at these lines (commit be61775):

==================  ==========================================================================
test                first failing line
==================  ==========================================================================
``start_rejected``  ``MISMATCH test=start_rejected cycle 25: status_error expected 1, got 0``
``start_cut``       ``MISMATCH test=start_cut cycle 3176: status_error expected 1, got 0``
``start_packet``    ``MISMATCH test=start_packet cycle 3807: status_error expected 1, got 0``
``start_reset``     ``MISMATCH test=start_reset cycle 3809: status_error expected 1, got 0``
``start_repeated``  ``MISMATCH test=start_repeated cycle 15: status_error expected 1, got 0``
``start_abort``     ``MISMATCH test=start_abort cycle 1296: status_error expected 1, got 0``
``start_early``     ``MISMATCH test=start_early cycle 6406: status_error expected 1, got 0``
==================  ==========================================================================

``make eco-tests-bad`` gave the same seven lines again at commit fce606e, after the patch was
regenerated on the bench with ``refused_cut``. The pulse lists fail there as well, for example
``start after a 10-beat packet: pulse at edge 25 expected 1, seen 0``. The target itself failed when given a run that passes on release 1.0
(``ECO_TESTS="start_cut sizes"``, which ends with ``sizes did not fail on a missing pulse``). We also
built the patched bench by hand on the release 1.0 RTL with the sign-off command's Verilator options,
and the error run and both reset runs fail there too.

Sign-off of the patched copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-test`` at commit be61775 passed the lock, design, bench, coverage and mutant checks on the
patched copy:

- The twelve runs pass and took 13.8 s of Verilator wall time together, with four jobs. The error run
  takes 185,103 cycles and 86 pulses. The workload run gives 640 line cycles and a line latency of 14,
  as on release 1.0.
- Coverage passes. The two places left unreached are the scan-mode arm of the reset synchronizer and
  the idle arm of the write packer (``rect_write_pack.sv``, line 15).
- The mutant check caught 28 of 30 mutants over all modules and 17 of 20 in control logic, so both bars
  are met. One drawn mutant sits in the new logic (``frame_start_beat`` stuck at 0 in
  ``unconfigured_start``), and ``+test=reset +seed=1`` caught it. The five survivors are the mutants
  11, 19, 91, 97 and 109 that the Mutants section explains. The last of them, the mesh start at column
  768, is number 110 in this run.

``make eco-fourstate`` passed on the same copy (``FOURSTATE PASS: control outputs known in 200 cycles
after reset``).

After the patch was regenerated on the bench of commit fce606e, ``make eco-test`` passed the same
five checks again. ``make eco-source`` applied the patch with no fuzz and no offset, and its RTL hunk is
unchanged. The twelve runs took 14.0 s of simulation, the error run takes 194,024 cycles and 90 pulses,
and the mutant check again caught 28 of 30 and 17 of 20, with the same five survivors (the mesh start at
column 768 again as number 110). ``make eco-fourstate`` was not run again.

``signoff/szeged_rect_eco1.toml`` has the same extra bench with the probes, on the patched bench. In run
12 (``runs/eco_12.rst``), ``make signoff`` ran every check of the configuration on the patched copy and
the ECO's database, the gate-level runs on the patched synthesis and the final netlist included, and
``signoff run --release`` passed on it with the counts of the section Final netlist.


Release 1.2
-----------

Release 1.2 keeps release 1.1's function and adds clock gates to registers that load on an enable.
The bench and the meshes are release 1.1's, and the sign-off lock holds them, so every new test is a
file of its own or a check inside the RTL.

Clock gate checks
~~~~~~~~~~~~~~~~~

Each gated group has a check in the RTL of its module, outside synthesis (``ifndef SYNTHESIS``, which
the Yosys slang front end defines). On every edge of the group's own clock it takes the group's
original load rule, and when a register of the group would take a value that differs from the one it
holds (compared with ``!==``, so that a load over an unknown value counts), the gate enable must be
high. Otherwise the simulation stops with ``$fatal`` and the group's name. The checks run in every
bench run on the RTL, in the coverage and mutant runs, and in the four-state run.

=================================  =====================================  =====  =====  =======================
group                              gate clock and enable                  gates  flops  gated clock edges
=================================  =====================================  =====  =====  =======================
crossing register slots ``data``   ``clk_line``, read returns to slot     20     1,280  3.6% of before
write buffer entries               ``clk``, push into the entry           4      372    4.6%
write pointer (``commit_*``)       ``clk``, buffer not empty              2      36     9.5%
line period                        ``clk``, input row 799                 1      20     0.12%
row context                        ``clk``, mesh start column of a row    1      40     0.06%
=================================  =====================================  =====  =====  =======================

Flops are counted in the RTL (synthesis keeps 1,733 of the 1,748, 88 of the 93 bits of each write
buffer entry and 45 row-context flops). The last column counts gated clock edges against the clock
edges the group had before, over the
workload run (1,402,833 edges of ``clk``), with edge counters in a scratch copy of the RTL. The write
pointer loads on ``write_taken``, which comes out of the allocation cone and is too deep for a gate
enable, so its gate opens whenever the buffer holds a word and the registers keep ``write_taken`` as
their enable. The two line-control gates work the same way.

Each check is seen to fail on a gate enable that misses a load. ``tests/cases/gate_*_missed.patch``
holds one patch for each group (slot 0 left out of the slot decode, entry 1 left out of the entry
decode, the pointer gate open only on a full buffer, the period gate one row early, the context gate
without its column term). Each is a ``[[fault]]`` of ``signoff/szeged_rect.toml`` that must fail the
bench. A run of ``signoff run --only faults`` at commit c8d300e passed all five in 169 s, and a bench
run of each patch stopped on its own check, for example::

    %Fatal: rect_tap_cache.sv:576: Assertion failed in szeged_rect_tb.dut.u_tap_right.u_even.unnamedblk30: crossing register gate: slot 0 of macro 0 closed on a load
    %Fatal: rect_tap_fetch.sv:191: Assertion failed in szeged_rect_tb.dut.u_tap_left.unnamedblk1: write buffer gate: entry 1 closed on a push

A run of the design, bench, coverage and mutant checks on the gated RTL at commit 4466d4e passed: 12
runs with line cycles 640 and line latency 14, lines 100% and branches 99.4%, and mutants 28 of 30
and 18 of 20. Its survivors are 12, 19, 92 and 98, which are the survivors 11, 19, 91 and 97 of the
Mutants section under numbers moved by one, and 109 is no longer drawn. Two drawn mutants sit in the
new logic (a slot gate's clock stuck at 1, and an inverted slot compare in the load rule), and both
were caught. The full sign-off runs 16 and 18 drew the same mutants with the same result, and both
passed the five gate-check faults.

Macro clocks
~~~~~~~~~~~~

The five macros and their pin-edge registers stay on the free-running clock.
``scripts/check_macro_clocks.tcl`` walks back from each ``A_CLK`` and fails unless it reaches ``clk``
through buffers and inverters only. ``make signoff`` runs it on the clock-tree and the final databases.
``make check-macro-clocks-bad`` moves the mesh macro's clock buffer onto the line gate's branch
(``tests/cases/macro_clock_gated.tcl``), and the check must name the gate. It did so on run 18's
clock-tree database, and ``make compare-pins-bad`` found the ``clk`` pin moved by 0.42 um in a copy of
release 1.1's abstract.

Clock power estimate
~~~~~~~~~~~~~~~~~~~~

``scripts/clock_power.tcl`` (``make clock-power``) reads a clock-tree database at the typical corner
with wires estimated from placement, takes each data pin's activity from the last sign-off workload
and sets every clock pin from its branch: the clock rate behind no gate, and the gate's open fraction
behind one. It also gives the worst clock-pin slew at the typical corner, which the sign-off holds to
150 ps. On release 1.0's clock-tree database it gave 17.57 mW for the clock network, against the
sign-off's 17.61 mW on the final database of run 11.

Power report
~~~~~~~~~~~~

``scripts/power_report.py`` (``make power-report``) breaks the sign-off's ``power/instances.tsv`` down
by kind, by clock branch and by unit. ``scripts/clock_branches.tcl`` gives each instance its branch
(traced through buffers and inverters to the port or to a gate), its tree level and its unit (the unit
of the nearest register or macro that it feeds). The script fails on an unparsed row, a cell of no
class, an instance missing from the branch table, a gate without activity, and a total that differs
from the sign-off's figures by more than 0.1%. ``make power-report-bad`` must see the first two fail on
``tests/cases/power_unparsed.tsv`` and ``power_unknown_master.tsv``.

Balancing chains
~~~~~~~~~~~~~~~~

``scripts/balance_chains.tcl`` (``make balance-chains``) follows each chain of ``clock_delay_*``
buffers from its first input to the clock gate it feeds, and reports it at the slow, typical and fast
corner, each in a session of its own on that corner's SPEF. For every chain it gives the buffers, the
tree levels they take, the delay to the gate's clock pin, the registers behind the chain by branch, its
share of the mean insertion, and the worst slacks between those registers and the free-running
registers and macros, now and with the delay taken off. It adds the chain buffers' power from the
sign-off table against the clock network's figure, and counts the chain buffers on each level of the
tree. ``CHAINS_DB``, ``CHAINS_SPEF_DIR`` and ``CHAINS_SIGNOFF`` select the database, the SPEF folder and
the sign-off run. The report fails on:

- an input it cannot read, a driver that the SPEF leaves unannotated, or a sign-off figure missing
- a chain cell that is not a buffer, drives more than one pin, ends anywhere but at a gate's clock pin
  or is not reached from ``clk``
- a clock pin without a clock, a clock net driven by logic, or a macro behind a chain
- a power table row that does not parse, a chain buffer missing from the table, or a table total that
  differs from the sign-off's figure by more than 0.1%

``make balance-chains-bad`` must see a missing SPEF, a table without one chain buffer and a table with
a row cut short each stop the report. It did so on the data of run 19.

Refused packets resumed after a cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-cut`` runs ``tb/szeged_rect_cut_tb.sv`` in Icarus (see Runs resumed after a cut), and the
sign-off builds it as an extra bench. ``make check-cut-bad`` runs it on a copy of the RTL with
``tests/cases/cut_reject_lost.patch``, which drops the event of a rejected packet, and must see
``BENCH FAIL``.


Release 1.3
-----------

Release 1.3 adds spare cells for metal-only ECOs. The stage ``3_1_spares`` (``flow/spares.tcl``) places
a locked group of 17 cells and 4 tie cells at the centre of each tile that holds logic, and records
them in ``spares.tsv``.

Spare cells
~~~~~~~~~~~

``scripts/check_spares.tcl`` (``make check-spares``, part of ``make signoff``) reads ``SPARE_DB``, the
final database unless given, and the stage's list ``SPARE_LIST``. The kinds of a group, the tiles, the
tie fanout and the budget come from ``flow/common.tcl``. It prints one line for each item, and a
missing file, an empty list or an unparsed list line fails:

- ``kinds``: every group of the list holds every kind and its ties in the database
- ``unchanged``: every listed spare has its master, location and orientation and is LOCKED, and its
  logic cells, ties and tie nets are dont_touch. The first removed, resized or moved spares are named.
- ``tied``: every input of the logic, delay and diode cells and every flop D is on a net that a spare
  tie alone drives, with at most 8 loads, and every logic output is open
- ``supplies``: every spare power and ground pin is on VDD and VSS
- ``flops``: each spare flop has a chain successor and predecessor, SCE from ``scan_en`` through
  buffers, CLK from ``clk`` through buffers and inverters with no clock gate, and RESET_B through
  buffers from the synchronized reset (the scan_mode bypass), from a leaf driver within the reach
- ``reach``: every placed logic cell lies within 1.5 tile widths plus 1.5 tile heights (536 um,
  Manhattan, centre to centre) of a group, which is the far corner of a diagonal neighbour tile
- ``budget``: spares and ties are at most 3% of the placed cells (standard and antenna cells) and of
  their area

``make check-spares-bad`` writes three faulty copies of the database: group x08y05 removed
(``tests/cases/spare_group_removed.tcl``), input B of ``spare_x07y04_nand2`` left floating
(``spare_input_floating.tcl``) and ``spare_x09y06_nand2`` resized to nand2_2 (``spare_resized.tcl``).
The check must fail on each, on the ``kinds``, ``tied`` and ``unchanged`` lines.

On the final database of run 20 (``runs/spares_20.rst``) the check passed in 13 s: 69 groups,
1,449 spares and ties, 2.58% of 56,106 placed cells and 2.41% of their area. The spare flops hang on
the free-running register tree 25 or 26 buffers below ``clk``, their reset leaves are driven at most
347 um away, and the farthest logic cell is 385 um from a group (99% within 168 um). The same build's
clone, clock-tree, global-route, fill and first ECO databases passed as well. ``make check-spares-bad``
saw each faulty copy fail on its own items alone (the removed group on ``kinds`` and ``unchanged``).

Clock insertion against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SoC is balanced to release 1.2's mean insertion, so ``scripts/clock_report.tcl`` takes a reference
mean for its corner and fails when the mean of all register clock pins is more than 0.1 ns off it. The
flow runs it at three corners on the clock-tree database with placement wires against release 1.2's
figures at that stage (3.746, 2.492 and 1.773 ns, run 19's ``4_2_cts_repair.odb``), and global routing
waits for the result (``4_2_insertion.rpt``), so a tree that misses stops the run there. ``make
clock-report`` compares the final database on each corner's SPEF with release 1.2's final figures
(3.683, 2.271 and 1.483 ns). ``make clock-report-bad`` gives the fast corner a reference 0.5 ns off and
must see the insertion line fail. The report counts antenna diodes on clock nets apart from the sinks,
as the sign-off's fanout rule does.

Metal-only readiness trial
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-trial`` takes one spare NAND2 and one spare flop into use on a copy of the final database
by wiring alone and runs ``signoff run --only frozen`` with ``signoff/szeged_rect_trial.toml``, which
keeps the base layers, pins and outline of the final database. The script stops on any added, removed,
moved or resized cell, on a routing or antenna violation left and on facing via cuts. It is a trial of
the spares, not a check of the release, and ``runs/trial_20.rst`` gives its result.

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

Release 1.1 has no floorplan or placement stage of its own, so ``make FLOW_VARIANT=eco1 check-floorplan``
reads release 1.0's floorplan and release 1.1's final database (``CHECK_STAGE=final``). It judges die,
outline, macros, keep-outs, pins and layers there, and prints the local density and the chain trace as
skipped, because the density limit holds a detailed placement without tree, repair and fill cells, and
the chains of a final database run through repair buffers and delay cells. The chains of the final
database are held by ``check_chains.tcl`` and the scan shift simulation, and the ``[frozen]`` check of
the sign-off command shows that no cell of release 1.0 moved. The layer item now reads routed wires,
which no placed database has. ``make check-floorplan-final-bad`` adds a signal wire on TopMetal1
(``tests/cases/wire_top_metal.tcl``) and must see the ``layers`` line fail.

The ECO derivation (``scripts/eco_patch.py``) stops when no register changed between the two
syntheses. ``make eco-patch-bad`` gives it the frozen synthesis twice and must see it stop.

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

The script puts one max-delay constraint of 90% of the period, with ``-ignore_clock_latency``, on
every path from the clock pin of a register to the D pin of a register, to a macro input or to a clock
gate enable, in its own session only. The slack to that constraint is the limit minus the delay, so the
path with the least slack is exactly the longest path of a stage. A setup check would rank paths with
their skew included and could hide the longest one. On the clock tree database we compared the worst
path of a coordinate stage with the ordinary setup report of the same path, and the data path delays
are equal.

A stage is named by the registers that close it. Every register of the block belongs to the first
group whose name pattern matches it, and the table has one line for each group and unit (the top-level
instance that holds the registers), with the number of endpoints and the worst path.

=========================  =====================================================================
group                      capturing registers
=========================  =====================================================================
0 input register           ``u_input``
1 line control             ``u_line``: row start, beat counter, band limits, frame state
2 mesh read and multiply   the fetch sequencer, mesh address, shared multiplier and difference
2 mesh pin edge            read data of the mesh macro (``u_mesh``)
2 V registers              V and V step by grid column (``u_mesh_fetch.v_*``)
2 beat copy                weights and beat copy of each coordinate unit
3 horizontal multiply-add  source point in carry-save form (``source_*``, ``beat3_*``)
4 source point and clamps  lookahead point (``look_*``)
5 cache copy               the stage-5 copy of the lookahead point in each cache
6 tags and queue           tags, busy counters, pending bits and miss queue of each cache
6 read issue               macro port registers (``men``, ``wen``, ``ren``, ``addr``, ``din``, slot)
6 macro inputs             the macro pins that the port registers drive
6-10 lane pipeline         the lane state carried to stage 11 (``stage_*``, ``last_lane``)
7-8 read tracking          read slot and valid after the port register
8 pin edge                 pin-edge registers of the band macros (``u_band_*``)
9 crossing                 crossing register slots of each cache (``g_slot``)
11 tap select              selected taps, weights and tap miss (``tap0_*``, ``tap1_*``)
12 filter                  filtered pixel and border flag (``u_bilinear_*``)
13 output                  output registers (``u_output``)
write buffer               write buffer entries, pointer and commit position of each tap fetch
configuration              configuration parser (``u_config``)
reset synchronizer         ``u_reset``
spare flops                spare groups, inputs tied, so counted without a path
clock gate enables         the enable of every clock gate
=========================  =====================================================================

The rule names the coordinate and filter pipelines, which are the groups numbered 1 to 13. We hold the
other groups to the same limit, because the write buffer and the configuration parser meet it as well
and one limit for every register keeps the check simple. Paths from a macro's ``A_CLK`` through the
read into its pin-edge registers are listed as ``sram read (aside)`` and not judged.

A register that matches no pattern, a group that matches no register and a unit whose endpoints no
register reaches each fail the check, so a renamed register cannot drop out of the table. The flow
meets the rule with a repair pass of its own in the stages from detailed placement to the ECO
(specification, Stage rule).

``make stage-table-bad`` must see two failures: ``tests/cases/stage_table_fast.sdc`` cuts the clock to
9 ns (limit 8.1 ns), which puts several groups over, and ``tests/cases/stage_table_unmatched.tcl``
drops the filter group, so that the filter registers belong to no group, adds a group with the
hierarchical separator, which matches no register, and puts the first synchronizer stage, whose D input
is a constant, into a group of its own, which has no path.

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
- the tree by level from the port: cells by size, routed wire of the nets they drive, and the mean,
  earliest and latest arrival at their outputs

The specification gives no limit for insertion delay, spread or offsets, so they are reported only.
The report fails on structural faults:

- a register or macro clock pin without a clock, or not reached from port ``clk``
- a clock gate whose clock pin hangs neither on the port's tree nor on another gate's branch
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
