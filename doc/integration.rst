SZEGED-RECT integration notes
=============================

SZEGED-RECT is delivered as one flat hard block, ``szeged_rect``, for the stereo camera SoC. It sits
between the ISP, which abuts its west edge, and the disparity engine across a channel on its east side.
These notes cover what the SoC needs to place, connect, time and verify the block.

Placement and pins
------------------

- The outline is a rectangle of about 1.6:1 with its long axis west to east. The core figures of the
  latest run are in the README. The outline is fixed at RTL freeze.
- Input stream, clock, reset and scan pins are on the west edge, the output stream and ``status_error``
  on the east edge, all on Metal3 within the height of the channels between the band macros. The north
  and south edges have no pins.
- The block's signals use Metal1 to Metal5. TopMetal1 carries the supply stripes, which are the block's
  VDD and VSS pins. TopMetal2 is free for the SoC, which joins the block's stripes from above.

Clock, reset and modes
----------------------

- ``clk`` is the only clock, 11.76 ns in mode ``func`` and 40 ns in mode ``shift``. The block's tree
  starts at the clk pin. Port budgets count from the mean clock arrival at the block's registers, so the
  SoC sees the block's insertion delay as a constant offset in the timing views.
- ``rst_n`` is asynchronous and released inside the block through a two-stage synchronizer. It must be
  low across at least two rising edges of ``clk``. ``scan_mode`` bypasses the synchronizer.
- In mode ``func``, ``scan_mode`` and ``scan_en`` are held low. In mode ``shift`` both are high, and the 8
  chains run from ``scan_in[i]`` to ``scan_out[i]``.

Timing budgets
--------------

========================  ==================================================
interface                 budget
========================  ==================================================
s_axis_* inputs           4.7 ns input delay (the ISP abuts)
m_axis_*, status_error    5.9 ns output delay (across a channel)
drivers and loads         sg13g2_buf_2 on every input, 50 fF on every output
uncertainty               350 ps setup, 50 ps hold
derate                    5% early and late on cells and nets
========================  ==================================================

Fixed latencies
---------------

The disparity engine depends on two fixed latencies, both given in the SZEGED-RECT specification,
section Line timing. Output row n starts exactly B input lines after input row n, and its first beat
follows the output line start by the constant L. The final-netlist testbench measures both.

Hand-off views
--------------

``make final`` writes the GDS, the final netlist, the DEF and the functional SDC of the routed block.
``make views`` then writes, in one openroad session a corner, the SPEF of the slow, typical and fast
corners (capacitance scaled to maximum, nominal and minimum RC), a Liberty timing model of each and the
abstract LEF. Each corner has a session of its own so that the fast view keeps fast clock-to-output
delays, and the views are written without the port driver of the SDC, which the SoC's own cells
replace. The per-stage table of the 90% rule comes from ``make stage-table``. None of these files is
kept in the repository.

Timing of the block is flat: the sign-off run and every figure in the README time the whole routed
block, macros by their Liberty, with no abstraction inside it. The timing models are for the SoC's own
paths to the block's ports.
