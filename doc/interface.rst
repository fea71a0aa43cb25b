SZEGED-RECT interface
=====================

SZEGED-RECT takes the left and right camera pixels as one 16-bit AXI4-Stream on the west edge and sends
two rectified pairs per beat as one 32-bit AXI4-Stream on the east edge. Neither stream has a ready
signal. The source is not stalled, and the receiver must take every beat. The same input stream
carries the configuration packets. There is one clock, ``clk``, and one asynchronous reset,
``rst_n``.

All times are rising edges of ``clk``. An input beat is sampled at edge E when ``s_axis_tvalid`` is high
at E. An output is seen at edge E when the receiver samples it at E.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 7 61

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 11.76 ns in ``func`` and 40 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 16
     - west
     - [7:0] left pixel and [15:8] right pixel, or a configuration word
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - marks a beat, at most one per cycle
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of an input row or of a configuration packet
   * - ``s_axis_tuser``
     - in
     - 2
     - west
     - [0] frame start, [1] configuration beat
   * - ``m_axis_tdata``
     - out
     - 32
     - east
     - two pixels of each camera, see Output stream
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - high for every beat of an output row
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of an output row
   * - ``m_axis_tuser``
     - out
     - 2
     - east
     - [0] first beat of output row 0, [1] last beat of a flagged row
   * - ``status_error``
     - out
     - 1
     - east
     - one-cycle pulse per error event
   * - ``scan_mode``
     - in
     - 1
     - west
     - high in every test mode
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs

Input stream
------------

While ``s_axis_tvalid`` is low the other input signals are ignored, and ``s_axis_tvalid`` may be low
between any two beats. Counts in this note are in beats. ``s_axis_tuser`` gives the kind of beat:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - tuser[1]
     - tuser[0]
     - beat
   * - 0
     - 0
     - pixel beat
   * - 0
     - 1
     - frame start, which is also the first pixel beat of input row 0
   * - 1
     - any
     - configuration beat

Pixel beats
~~~~~~~~~~~

A pixel beat carries pixel x of input row r of both cameras, left in [7:0] and right in [15:8]. Rows
and pixels are counted from the frame start. Every row must be 1280 pixel beats, and ``s_axis_tlast`` is set
on its last beat (x = 1279), whose edge is T(r). Configuration beats are not pixel beats. They do not
count toward a row, and their tlast does not end one. Input rows after row 799 and pixel beats while no
frame is active are ignored. A frame start while the engine is unconfigured is ignored as well, and it
raises one error event (see Errors).

The frame is active from its frame start until the edge that samples the last beat of output row H-1.
The start of each output row, S(n), and the minimum blanking before the next frame start are given in
the SZEGED-RECT specification, sections Line timing and Minimum vertical blanking.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet is a run of configuration beats ended by a beat with ``s_axis_tlast`` set. A good packet is
exactly 1180 beats:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - beat
     - field
     - accepted values (whole 16-bit word)
   * - 0
     - output width W
     - even, 2 to 1280
   * - 1
     - output height H
     - 1 to 800
   * - 2
     - band offset B
     - 0 to 23
   * - 3
     - border value in [7:0]
     - any, [15:8] ignored
   * - 4 + 4p
     - left dx of mesh point p
     - any, signed, 1/32 pixel
   * - 5 + 4p
     - left dy of mesh point p
     - any, signed, 1/32 pixel
   * - 6 + 4p
     - right dx of mesh point p
     - any, signed, 1/32 pixel
   * - 7 + 4p
     - right dy of mesh point p
     - any, signed, 1/32 pixel

The 294 mesh points are sent in raster order, p = gy * 21 + gx with gx from 0 to 20 and gy from 0 to 13,
so the last beat is beat 1179.

A packet whose first beat arrives while no frame is active is parsed:

- At its first beat the engine becomes unconfigured, and the mesh SRAM is written as the points arrive.
- At its tlast the packet is accepted when it has 1180 beats and every field is in range. The four
  registers then take their new values together and the engine is configured.
- A packet of another length, or with a field out of range, is rejected at its tlast with one event.
- A beat with ``s_axis_tuser[1]`` clear inside the packet rejects it at that beat with one event. That
  beat is then handled as a pixel beat or frame start of an unconfigured engine, so it is ignored. A
  frame start that cuts a packet raises its own event in the same cycle, which gives one pulse.

A rejected packet leaves the engine unconfigured until a good packet is accepted. The mesh words it
wrote are not used.

A packet whose first beat arrives while a frame is active is refused. It is ignored up to and including
its tlast, with one event at its first beat. The registers and the mesh are unchanged and the engine
stays configured.

A beat with ``s_axis_tuser[1]`` clear ends a refused packet as well, as it cuts a parsed one, but it
raises no event for the packet and is handled as any pixel beat or frame start. The configuration beats
after it are a new packet. While the frame is still active that packet is refused with its own event at
its first beat, and once the frame has ended it is parsed.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The registers cannot be read. Their effect is seen only in the output stream.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 50

   * - register
     - bits
     - packet beat
     - reset value
   * - configured
     - 1
     - tlast
     - 0, unconfigured
   * - width W
     - 11
     - 0
     - unconfigured
   * - height H
     - 10
     - 1
     - unconfigured
   * - band offset B
     - 5
     - 2
     - unconfigured
   * - border value
     - 8
     - 3
     - unconfigured
   * - mesh (SRAM, 294 x 64)
     - \-
     - 4 to 1179
     - contents kept, unused until a packet is accepted

Output stream
-------------

Output row n (0 <= n < H) is W/2 beats on consecutive edges. Beat k of row n is seen at edge
S(n) + 14 + k and carries pixels 2k and 2k+1:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - content
   * - ``m_axis_tdata[7:0]``
     - left pixel x = 2k
   * - ``m_axis_tdata[15:8]``
     - right pixel x = 2k
   * - ``m_axis_tdata[23:16]``
     - left pixel x = 2k+1
   * - ``m_axis_tdata[31:24]``
     - right pixel x = 2k+1
   * - ``m_axis_tvalid``
     - high on beats 0 to W/2-1
   * - ``m_axis_tlast``
     - beat W/2-1
   * - ``m_axis_tuser[0]``
     - beat 0 of output row 0
   * - ``m_axis_tuser[1]``
     - beat W/2-1 of a flagged row

Every ``m_axis_*`` output is zero while ``m_axis_tvalid`` is low. An output row that is not flagged is
bit-exact against the reference model. A row is flagged when a band read of either camera missed its
slot, or when the row was in progress at a frame abort. Its data is then not guaranteed. Within the
operating envelope no row is flagged by a missed read (SZEGED-RECT specification, section Operating
envelope).

Errors
------

``status_error`` is high for one cycle per event. For an event caused by an input beat sampled at edge E
it is seen at edge E+3. The event of a flagged row is seen at the edge of that row's last beat, together
with ``m_axis_tlast`` and ``m_axis_tuser[1]``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event
     - causing beat
   * - configuration packet rejected
     - its tlast, or the beat with tuser[1] clear that cuts it
   * - configuration beat while a frame is active
     - the first beat of that packet
   * - frame start while a frame is active
     - the frame-start beat
   * - frame start while the engine is unconfigured
     - the frame-start beat
   * - input row shorter than 1280 beats
     - its tlast beat
   * - input row longer than 1280 beats
     - its 1281st beat
   * - output row flagged
     - its last output beat

A frame start while a frame is active and an input row of the wrong length also abort the frame,
with the outcome given under Collisions. Events that fall
into one cycle give one pulse.

The engine is unconfigured from reset, and from the first beat of a parsed packet until a good packet
is accepted at its tlast. A frame start in that time raises its event and is otherwise ignored. It
produces no output, and the engine stays unconfigured. The event is raised from release 1.1 on, and
release 1.0 ignores such a frame start without an event.

Reset
-----

``rst_n`` clears every register of the block asynchronously, and its release passes a two-stage
synchronizer. It must be low across at least two rising edges of ``clk``. With E0 the first rising edge
at which ``rst_n`` is high, beats sampled at E0 and E0+1 are ignored and the beat sampled at E0+2 is the
first that is accepted. A configuration packet can therefore start at E0+2.

A reset clears:

- the configuration, so the engine is unconfigured and frame starts are ignored, each with one event,
  until a packet is accepted
- the frame and row state, including the measured line period P
- a packet being parsed, the tap caches, the write buffers and the mesh interpolation state
- every output register, so every output is low from the assertion of ``rst_n``

The band and mesh SRAM contents are kept but not used before a new packet is accepted. A reset raises
no error event.

In test modes ``scan_mode`` bypasses the synchronizer, so ``rst_n`` reaches the flops directly and must
be held high while shifting.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``scan_mode``
     - high in ``shift`` and capture, low in ``func``
   * - ``scan_en``
     - high to shift, also enables every clock gate
   * - ``scan_in[7:0]``
     - input of chain i on bit i
   * - ``scan_out[7:0]``
     - output of chain i on bit i

Mode ``shift`` runs ``clk`` at 40 ns with ``scan_mode`` and ``scan_en`` high. In the RTL ``scan_in`` is
unread and ``scan_out`` is tied low. The flow replaces every flop with a scan flop and stitches 8 chains
of about equal length by placement, so the chain order is known only from the final netlist. In
``func`` both ``scan_mode`` and ``scan_en`` must be held low.

Collisions
----------

The table gives the outcome wherever two requests can meet on one address, resource or cycle. Abort
edges and row ranges follow the SZEGED-RECT specification, section Errors and frame abort.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - Read and write on one band macro in one cycle
     - The read takes the macro and the write goes to the two-word write buffer of its camera, which
       writes in a later cycle that reads leave free. A write is never dropped. When the buffer is full
       the write takes the cycle, the read misses its slot, and the output row in progress is flagged.
   * - Read of a word of the row being written, at or beyond the write pointer or still in the write
       buffer
     - The read waits until the word is in the macro, and stale data is not used. If the wait makes
       the word late for its line beat, the row is flagged. The case arises in the preload at B = 0,
       which starts at beat 1024 of input row n. Pixel (0, n) with dx near +1023.5 needs words 127 and
       128 of row n, and word 128 is complete only after beat 1031.
   * - Ring overwrite of the oldest band row
     - Input row R replaces words 0 to 31 of row R-24 in the same macro, only in its last 256 pixels.
       These come at least 1024 beats after S(R-B-1), and output row R-B-1, the last reader of row
       R-24, has ended 653 cycles after S(R-B-1). The two do not meet.
   * - Preload or mesh fetch of row n against row n-1
     - Never meet. The preload begins at least 1024 cycles after S(n-1), after row n-1 has ended. The
       mesh fetch begins at least 768 cycles after S(n-1), when row n-1 has stopped reading V for at
       least 120 cycles.
   * - Mesh write against mesh read
     - Packets are parsed only while no frame is active, and the mesh is read only for rows of an
       active frame. The one exception is a short row that passes beat 768 while no output row is in
       progress. The frame ends at its tlast, but the mesh fetch that started at beat 768 can still be
       reading, and a packet sent at once writes point 0 with its beat 7. The write then takes the macro
       and the read returns a wrong word, which goes only into the V of the abandoned row.
   * - Packet against the configuration registers
     - The registers change only at the tlast of an accepted packet, so they are constant through a
       frame.
   * - Configuration beat while a frame is active
     - One event at the first beat of the packet, which is ignored to its tlast. The frame continues
       unchanged.
   * - Pixel beat or frame start inside a refused packet
     - The beat ends the refused packet without an event of its own and is handled as usual.
       Configuration beats after it form a new packet, which raises one more event while the frame is
       active and is parsed after the end of the frame. A refused packet still open at the end of the
       frame is ended by the next pixel beat, even though that beat is ignored (``refused_cut``).
   * - Frame start while a frame is active
     - One event. The frame is aborted at that beat, the row in progress finishes flagged, and later
       rows are abandoned. The new frame starts at the same beat. The input row cut by the frame start
       raises no event of its own.
   * - Input row of the wrong length
     - One event at the tlast of a short row or at the 1281st beat of a long row, and the frame is
       aborted at that beat. The row in progress finishes flagged and later rows are abandoned. The
       frame ends with the row in progress, or at the abort beat when there is none. Pixel beats are ignored until the next frame start, and the P of this frame is never
       used. Two output rows therefore never overlap.
   * - Frame end against the next configuration beat or frame start
     - Such a beat sampled at the edge of the last beat of output row H-1 still meets the active frame
       and raises an event. One edge later it is accepted.
   * - Two events in one cycle on ``status_error``
     - One pulse. An abort at E whose row in progress ends at E+3 gives one pulse for the abort and the
       flagged row.
   * - Reset during a transfer
     - The frame, the output row and any packet end at the assertion of ``rst_n`` with no event, and an
       output row cut this way has no tlast. Beats up to E0+1 are ignored. The remaining beats of a cut
       packet form a new packet of the wrong length, which is rejected at its tlast with one event.
       Pixel beats are ignored until a packet is accepted and a frame starts. Frame starts at E0 and
       E0+1 raise no event, and one at E0+2 is the first that can, seen at E0+5 (``start_reset``).
   * - Reset between a frame start of an unconfigured engine and its pulse
     - No pulse, because the reset clears the event with every other register (``start_reset``).
   * - Frame start that cuts a configuration packet
     - The packet is rejected and the frame start meets an unconfigured engine in the same cycle, so the
       two events give one pulse. This holds from the edge after the first beat of the packet, even when
       the engine was configured before the packet. The frame is ignored and its rows raise no event
       (``start_cut``, ``start_packet``).
   * - Frame start on the edge after the tlast of a rejected packet, or after the beat that cut it
     - Two pulses on consecutive edges, one for the packet and one for the frame start
       (``start_rejected``).
   * - Frame start on the edge after the tlast of an accepted packet
     - The engine is configured at that tlast, so the frame starts with no event (``start_rejected``,
       ``start_early``).
   * - Frame start one edge before the first beat of a packet
     - The frame starts, and the packet is refused with one event at its first beat and ignored to its
       tlast. The old configuration stays in use (``start_early``).
   * - One-beat packet and frame start at the end of a frame
     - A packet beat on the edge of the last beat of output row H-1 is refused with one event, and a
       frame start on the next edge begins a frame. One edge later the packet is parsed and rejected,
       and the frame start then raises its own event, one edge after the packet's (``start_early``).
   * - Frame starts repeated while unconfigured
     - One event for each, so frame starts on consecutive edges give a pulse on each of those edges.
       The pixel beats between them raise no event, whatever the row length (``start_repeated``).
   * - Frame start of an unconfigured engine against a frame abort or a flagged row
     - Never in one cycle, because an abort and a flagged row need a configured engine. After a
       wrong-length row with no row in progress the frame ends at the aborting beat E. A one-beat packet
       at E+1 and a frame start at E+2 then give pulses at E+3, E+4 and E+5. After a flagged row whose
       last beat is at L, a packet must start at L+1 at the earliest, so a frame start that cuts it at
       L+2 gives its pulse at L+5 (``start_abort``).
