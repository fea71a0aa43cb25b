SZEGED-RECT integration notes
=============================

SZEGED-RECT is delivered as one flat hard block, ``szeged_rect``, for the stereo camera SoC. It sits
between the ISP, which abuts its west edge, and the disparity engine across a channel on its east side.
It runs on one clock, ``clk``, at 85 MHz and holds five SRAM macros. These notes cover what the SoC
needs to place, connect, time and verify the block. Figures are release 1.4's, from run 24, its release
run, where a section names no other run.

Hand-off set
------------

``make handoff`` builds ``build/handoff`` from the final database, and ``make signoff`` builds it too.
``MANIFEST`` lists the commit and the sha256 of every file. None of the files is kept in the
repository.

===============================  ==============================================================
file                             content
===============================  ==============================================================
``szeged_rect.gds``              layout with the kit's cell and SRAM layouts merged, no metal fill
``szeged_rect.lef``              abstract: size, pins, antenna areas, obstructions
``szeged_rect.v``                final netlist without fill cells
``szeged_rect.pg.v``             the same with ``VDD`` and ``VSS`` connections, for LVS
``szeged_rect_CORNER.lib``       timing model at the slow, typical and fast corner
``szeged_rect_CORNER.spef``      extracted parasitics of each corner
``szeged_rect.MODE.CORNER.sdc``  stand-alone constraints of mode ``func`` or ``shift`` at each corner
``szeged_rect_spares.tsv``       spare cells and their places, from release 1.3 (see Spare list)
===============================  ==============================================================

The corners are slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C, nominal RC) and fast
(1.32 V, -40 C, minimum RC). The SRAM models of the fast corner are characterized at -55 C, the only
fast corner that the kit gives for them.

``make check-handoff`` reads the set in a fresh session and checks the abstract against the die and
the pin plan, each timing model against the flat block's own timing of the same ports, and the
netlist and the spare list against the signed-off database (see Timing models).

Release 1.1 has a set of its own, built from its final database at commit 5fa42dc by ``make handoff
FLOW_VARIANT=eco1`` into ``build/handoff_eco1`` with its own manifest. ``make past-release RELEASE=1.1``
rebuilds it in ``build/past/release_1.1``, and ``make past-release RELEASE=1.2`` rebuilds release 1.2's
set in ``build/past/release_1.2``. The sections Release 1.1 to Release 1.4 give what differs.

Outline and pins
----------------

The die is 2875.20 x 1810.62 um (5,205,895 um2) with its long axis west to east, and the core is
inset by 10.08 um east and west and 11.34 um north and south. The outline was fixed at RTL freeze.

Input stream, clock, reset and scan pins are on the west edge, and the output stream and
``status_error`` are on the east edge. The north and south edges have no pins. Every signal pin is a
0.72 x 0.20 um Metal3 rectangle at the die edge, and all of them lie within the height of the channels
between the band macros. The table below gives each pin's centre.

The abstract's obstructions cover Metal1 to TopMetal1 over the full width of the die and from
10.71 um to 1799.91 um in y, which is the core with its bloat. The SoC must route over the block in
TopMetal2 only.

Antenna areas
~~~~~~~~~~~~~

OpenROAD writes the abstract without antenna figures, so ``flow/handoff.tcl`` adds them to every
signal pin. ``ANTENNAGATEAREA`` is the sum of the gate areas of the cell inputs on the pin's net inside
the block, and ``ANTENNADIFFAREA`` the sum of the diffusion areas of its drivers and antenna diodes, both
taken from the kit's LEF of those cells. Outputs carry the diffusion area of their buffer, and the inputs
that the block's own antenna repair gave a diode (``scan_en`` and three scan inputs) carry its diffusion
area too. The SoC's router can then check the kit's antenna rule on nets into the block.

The abstract gives no ``ANTENNAPARTIALMETALAREA``. The wire from each pin to its cells inside the block
passed the block's own antenna check, but a check at the SoC level adds only the SoC's own metal to the
gate area.

Pin table
~~~~~~~~~

.. include:: integration_pins.rst

Supply
------

The block has two supplies, ``VDD`` (1.2 V) and ``VSS``. Its supply pins are the TopMetal1 stripes of
its grid, 38 for each net, 2.2 um wide and upright, from y = 11.12 um to 1799.50 um:

=====  ==============================  ========  =================
net    first stripe (x, um)            pitch     last stripe (x)
=====  ==============================  ========  =================
VSS    22.58 to 24.78                  75.6 um   2819.78 to 2821.98
VDD    60.38 to 62.58                  75.6 um   2857.58 to 2859.78
=====  ==============================  ========  =================

TopMetal2 belongs to the SoC. Its straps should cross the block west to east and land on every stripe
of their net with TopVia2, spread over the full height, because the block's IR-drop figure assumes
every stripe held at the supply along its length.

IR drop
~~~~~~~

The specification allows 3% static drop on each rail, and the drops of the block's grid and of the
SoC's grid add. The block's own grid, from ideal supplies on its TopMetal1 stripes, drops at most
0.63 mV (0.053%) on a rail with the activity of the workload run. We give the block a share of 0.5% and
leave 2.5% (30 mV at 1.2 V) to the SoC's grid up to the TopMetal1 stripes. The block's figure is static,
at the typical corner, and leaves dynamic drop out.

Clock
-----

The tree starts at the ``clk`` pin on the west edge with five ``sg13g2_buf_4`` in a row next to the
pin, which hold the mean insertion at release 1.2's figure. Four clock gates drive the line datapath,
the write packing, the configuration parser and the mesh vertical interpolation. The macros and their
pin-edge registers stay on the ungated branch. The model's ``clk`` pin capacitance is 8.0 fF at the
slow corner, the first buffer and the short wire to it.

Insertion delay from the ``clk`` pin to the 6,335 register clock pins, each arrival the mean of its
early and late arrival (``make clock-report``, on the SPEF of each corner):

=======  ========  ========  ========  ========  ===================================
corner   minimum   mean      maximum   spread    register nearest the mean, early / late
=======  ========  ========  ========  ========  ===================================
slow     3.321 ns  3.618 ns  3.856 ns  0.535 ns  3.437 / 3.799 ns
typical  2.058 ns  2.240 ns  2.393 ns  0.335 ns  2.128 / 2.352 ns
fast     1.358 ns  1.479 ns  1.599 ns  0.241 ns  1.405 / 1.553 ns
=======  ========  ========  ========  ========  ===================================

The SoC's tree should deliver the clock to the block's pin early by the mean insertion delay, so that the
block's registers are clocked with the SoC's sinks. The timing models carry the insertion delay in their
arcs, so the SoC's own timing sees it wherever it times a path to or from the block.

Port budgets
------------

The port budgets count from the mean arrival of ``clk`` at the block's registers, not from the clock
edge at the ``clk`` pin. The signed-off mode constraints take this arrival from a procedure of the sign-off
tool, which the SoC does not have. The hand-off SDC of each mode and corner gives it as numbers instead:
every budget is added to the arrival at the register nearest the mean (its late arrival for ``-max``,
its early arrival for ``-min``, as the table above gives), and the file reads nothing outside itself.
Read alone in a new session, each gives every port the slack of the mode constraints to within 0.1 ps.

==============================  ====================================================
interface                       budget, from the mean clock arrival
==============================  ====================================================
s_axis_* inputs                 4.7 ns input delay (the ISP abuts)
m_axis_*, status_error          5.9 ns output delay (across a channel)
scan_in, scan_en, scan_mode     4.7 ns input delay, 16.0 ns in mode ``shift``
scan_out                        5.9 ns output delay, 16.0 ns in mode ``shift``
rst_n                           4.7 ns, and at most one period to the synchronizer
drivers and loads               sg13g2_buf_2 on every input, 50 fF on every output
uncertainty                     350 ps setup, 50 ps hold
derate                          5% early and late on cells and nets
==============================  ====================================================

In mode ``func`` the worst port slack of release 1.0 (run 11) was 3.084 ns for setup (``s_axis_tvalid``, slow)
and 0.176 ns for hold (``scan_in[3]``, fast) over the stream and scan ports. ``rst_n`` has a hold false
path, because its release is resampled by the synchronizer.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session of its own corner, from the mode ``func``
constraints without the input driving cell, because the SoC's own driver takes its place. Inputs have
setup and hold constraints against the rising edge of ``clk``, and outputs have clock-to-output delays
over their load.

The models leave out what the SoC applies itself. ``write_timing_model`` sets the port delays, the
output loads, the derates and the clock uncertainty aside while it times the block, so the arcs hold the
block's propagated clock latency, its cells' check times and its extracted wires, without OCV. The SoC's
own derate and uncertainty then apply to the model's arcs as to its other cells.

- Each output has one clock-to-output table, built from its latest arrival, and serves for the minimum
  too. Every output here has a single register path, so the two agree.
- The functional bound on ``rst_n`` (at most one period to the synchronizer, counted without clock
  latency) becomes a recovery constraint that keeps the clock latency, so in a parent the model allows
  about 2.5 ns more than the block's own constraint. ``rst_n`` is asynchronous and resynchronized inside
  the block, so the SoC should time it against its own reset budget.
- ``scan_mode`` and ``scan_en`` are held constant in mode ``func`` and have no arcs. Mode ``shift`` has
  no model and is timed on the netlist with its hand-off SDC.

``make check-handoff`` compares each model with the flat block in OpenSTA. One side is the hand-off
netlist with the corner's kit Liberty, its SPEF and the functional SDC, and the other a wrapper around
the model. Both run with zero port delays, no driving cell and no derates. The model's setup and hold
values come from the same path ends as the flat figures, so only their rounding to five decimals
(0.000005 ns) separates them, and the check holds them to 0.0001 ns. The clock-to-output table places the
parent's load at the output driver, without the resistance of the wire to the pin, so the model reads
low. We timed the flat block also at the two index loads of the table that bracket the SDC load of
0.05 pF, where the table needs no interpolation. The difference there grows with the load, up to
0.0098 ns near 0.16 pF at the fast corner, and at 0.05 pF it lies within 0.0001 ns of the straight line
between them, so interpolation adds nothing measurable. The output pin capacitance is printed to 0.1 fF,
which is 0.0003 ns at the steepest slope of a table. The clock-to-output tolerance is the sum of these,
0.0102 ns, with half again as margin, that is 0.015 ns.


Reset, modes and scan
---------------------

- ``rst_n`` is asynchronous, active low, and released inside the block through a two-stage synchronizer.
  Its minimum length is 2 cycles of ``clk``, that is low across two rising edges. With E0 the first
  rising edge at which ``rst_n`` is high, the first beat accepted is the one sampled at E0+2.
- A reset leaves the engine unconfigured and every output low. The SRAM contents are kept.
- In mode ``func``, ``scan_mode`` and ``scan_en`` are held low.
- In mode ``shift`` both are high, ``clk`` runs at 25 MHz (40 ns), ``scan_mode`` bypasses the reset
  synchronizer and opens the clock gates, and the 8 chains run from ``scan_in[i]`` to ``scan_out[i]``.
  Chain 0 holds 791 flops and chains 1 to 7 hold 792 each, which is 6,335 in all, the 146 spare flops
  included.
- Capture with ``scan_mode`` high and ``scan_en`` low is not a signed-off mode. Its functional paths are
  the mode ``func`` paths, but the capture cycle has not been timed on its own, and no ATPG run exists.
- The SRAM macros and their BIST pins are outside the chains, and the BIST pins are tied off.

Metal fill and density
----------------------

The GDS holds no metal fill, and the kit's density rules were not run on it. Every other rule of the kit's
DRC deck passed without a waiver. The SoC must fill the block's area with the rest of the chip and check
density at the chip level. The SPEF and the timing models have no fill capacitance. The worst setup slack
is 0.284 ns at the slow corner and the worst hold slack 0.029 ns at the fast corner, so fill that adds
capacitance near the block's critical nets must be extracted and the block timed again.

Pipeline stages
---------------

Every register-to-register stage of the block arrives within 90% of the period (10.584 ns) at the slow
corner, on the SPEF of the final database (``make stage-table``). A stage is named by the registers
that it ends at. The table gives the worst unit of each, and the SRAM reads, which the rule leaves aside,
last. The delay is the data path from the launching clock pin plus setup, and the slack is to 10.584 ns.

==========================  ==================  =========  ========  ============================================================
stage                       worst unit          delay      slack     content
==========================  ==================  =========  ========  ============================================================
0 input register            u_input             3.786 ns   +6.798    stream and test inputs, registered at the west edge
1 line control              u_line              9.820 ns   +0.764    row start, beat counter, band limits and frame state
2 mesh read and multiply    u_mesh_fetch        9.963 ns   +0.621    mesh fetch sequencer, address and shared multiplier
2 mesh pin edge             u_mesh              2.447 ns   +8.137    read issue into the mesh macro's pin-edge register
2 V registers               u_mesh_fetch        5.757 ns   +4.827    V and V step by grid column
2 beat copy                 u_coord_left0       4.352 ns   +6.232    weights and beat copy of each coordinate unit
3 horizontal multiply-add   u_coord_left0       5.874 ns   +4.710    source point in carry-save form
4 source point and clamps   u_coord_right1      8.908 ns   +1.676    source point, clamps and border (lookahead)
5 cache copy                u_tap_left          3.529 ns   +7.055    each cache's copy of the lookahead point
6 tags and queue            u_tap_right         10.506 ns  +0.078    tag compare, allocation and miss queue
6 read issue                u_tap_right         10.215 ns  +0.369    macro port registers
6-10 lane pipeline          u_tap_right         8.670 ns   +1.914    slot numbers and lane state to stage 11
7-8 read tracking           u_tap_right         2.045 ns   +8.539    read slot and valid after the port register
8 pin edge                  u_band_right_odd    3.813 ns   +6.771    read valid into the pin-edge registers (the read itself is aside)
9 crossing                  u_tap_right         2.128 ns   +8.456    pin-edge register to the crossing register slots
11 tap select               u_tap_left          10.504 ns  +0.080    slots and bypass to the selected taps
12 filter                   u_bilinear_right1   8.455 ns   +2.129    taps and weights to the filtered pixel
13 output                   u_output            4.021 ns   +6.563    filtered pixel to the output register
write buffer                u_tap_left          10.572 ns  +0.012    write buffer, pointer and commit position
configuration               u_config            8.212 ns   +2.372    configuration parser
reset synchronizer          u_reset             0.685 ns   +9.899    second synchronizer stage
6 macro inputs              u_band_right_even   2.336 ns   +8.248    port registers to the macro pins
clock gate enables          u_gate_mesh         4.632 ns   +5.952    enables of the clock gates
sram read (aside)           u_band_right_even   11.164 ns  -0.580    band macro to its pin-edge register, left aside
==========================  ==================  =========  ========  ============================================================

The rule leaves the SRAM reads aside, because the 2048-word macros alone take 9.05 ns from clock to data
at this corner. They meet the full period in the sign-off timing.

Fixed latencies
---------------

The disparity engine depends on two fixed latencies. Output row n starts exactly B input lines after
input row n, where B is the band offset of the configuration (0 to 23), and its first beat leaves
exactly L = 14 cycles after that line start, the same for both cameras and both lanes. The
testbench checks both on the RTL and on the final netlist for B = 0, 11 and 23 (see the verification
plan, Final netlist).

Power
-----

The estimate of the release run's sign-off power check is 21.5 mW at the typical corner with the
activity of the workload run, a sustained 60 fps frame: 5.5 mW in the clock network, 9.7 mW in the
registers, 4.8 mW in combinational logic, 1.4 mW in the macros and 0.02 mW leakage. The figure rests on
the kit's Liberty power tables and on the simulated activity, with the macros at their typical
Liberty power, so it is an estimate.

Release 1.1
-----------

Release 1.1 is a functional ECO on the signed-off layout of release 1.0, signed off by run 12, whose
figures this section gives. Its only change at the ports is
on ``status_error``. A frame start (``s_axis_tuser`` = 01) that arrives while the engine is unconfigured
now raises one error event, seen three edges after the beat like every other input event. Release 1.0
ignores such a frame start without an event. The frame is still ignored in both releases. The
engine is unconfigured after a reset, and from the first beat of a parsed packet until a good packet is
accepted, so the SoC's software can now tell a missing or rejected configuration from a stalled ISP.
The interface gives every case in which the new event meets another event, in its Collisions table.

For the SoC the following stay exactly as in release 1.0:

- outline, pins, pin order and layers, so ``szeged_rect.lef`` is byte-identical
- supply stripes and pins, the clock tree and every placed cell of release 1.0
- the port budgets and the clock arrival, so the six stand-alone SDC files are byte-identical
- the worst slacks (setup 0.147 ns slow, hold 0.049 ns fast), the fixed latencies and the power
  estimate (36.1 mW)

The following files change and must be taken from the release 1.1 set:

- ``szeged_rect.gds``, ``szeged_rect.v`` and ``szeged_rect.pg.v``, which hold four more cells near the
  line control in the centre of the die
- the three Liberty models and SPEF files, in which the timing arcs of the ports differ from release
  1.0's by at most 1.4 ps (``s_axis_tuser[0]`` at the slow corner)


Packets cut by pixel beats
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SoC's software may send a configuration packet while the ISP still sends pixel beats. During a frame
the packet is refused, and a pixel beat ends it as it ends a parsed packet (SZEGED-RECT interface,
section Configuration packet). Every run of configuration beats after a pixel beat is then a packet of
its own:

- A run whose first beat is sampled while the frame is active is refused with one event at that beat and
  is ignored up to the next pixel beat or its tlast. The edge of the last output beat of the frame still
  counts as active. The registers and the mesh keep their values, and the frame and the frames after it
  run on the old configuration.
- A run whose first beat is sampled after the last output beat of the frame is parsed as a new packet.
  Its first beat unconfigures the engine, and it is rejected at its tlast with one event, because it is
  only the rest of a packet. The previous configuration is lost, and a complete packet must be sent
  again.

Both releases behave alike up to this point. They differ only at the frame starts that follow the
rejection. Release 1.1 raises one event for each, and release 1.0 ignores them without an event.
Neither release gives output for those frames, and in both a complete good packet restores operation.
Software should therefore send a packet only between frames, and send it again whole after a
rejection.

The testbench ``szeged_rect_cut_tb`` runs these cases on the RTL of both releases (verification plan,
Runs resumed after a cut). The case ``cut_resumed_active`` sends four runs in one frame,
``cut_resumed_at_end`` sends the rest of a cut packet on the edge of the last output beat,
``cut_resumed_after_end`` sends it one edge later and then two frames, and ``restore`` sends a good
packet and a frame. Pulses and output rows seen:

=========================  ===========  ===========  ====================================
case                       pulses, 1.0  pulses, 1.1  output rows, both releases
=========================  ===========  ===========  ====================================
``cut_resumed_active``     4            4            4, old configuration
``cut_resumed_at_end``     2            2            4, old configuration
``cut_resumed_after_end``  2            4            2 before the rest of the packet, then none
``restore``                0            0            3, new configuration
=========================  ===========  ===========  ====================================

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function with a clock tree and clock gating planned for
power, signed off by run 18, whose figures this section gives. Its hand-off set is built by ``make
handoff`` into ``build/handoff`` with its own manifest (``runs/release_1.2_manifest.txt``).

For the SoC the following stay as in release 1.1:

- function and behaviour at every port, including ``status_error`` and the fixed latencies (line cycles
  640, line latency 14)
- die, core, macro placement, supply stripes and pins, routing layers: every pin has the name,
  direction, use, layer and shape of release 1.1's abstract (``make compare-pins``)
- the supply pins and the TopMetal2 rule, and the port budgets of the specification, which the
  stand-alone SDC files state against the block's new clock arrival

The following change and must be taken from the release 1.2 set:

- every file of the set: GDS, netlists, abstract, Liberty models, SPEF and SDC
- the clock insertion and the ``clk`` pin load (below)
- the antenna figures of 17 pins, from the new port buffers and diodes (below)
- power, 20.6 mW at the typical corner on the workload (release 1.1: 36.1 mW), of which the clock
  network is 5.3 mW (17.6 mW)
- IR drop of the block's own grid, at most 0.75 mV (0.063%) on a rail (0.71 mV, 0.059%)

Clock insertion
~~~~~~~~~~~~~~~

The clock tree now uses small buffers by level and 32 clock gates. Its mean insertion moved by more
than 0.1 ns at the slow and typical corners, so the SoC must rebalance its tree to the figures below and
time the block's ports again with the release 1.2 models. Insertion from the ``clk`` pin to the 5,818
register clock pins (``make clock-report`` on the SPEF of each corner):

=======  ==========  ==========  ==========  ===========  ===========  ==============
corner   mean, 1.1   mean, 1.2   change      spread, 1.1  spread, 1.2  ``clk`` load,
                                                                        1.1 / 1.2 (pF)
=======  ==========  ==========  ==========  ===========  ===========  ==============
slow     3.367 ns    3.683 ns    +0.316 ns   0.422 ns     0.427 ns     0.153 / 0.134
typical  2.138 ns    2.271 ns    +0.133 ns   0.261 ns     0.258 ns     0.140 / 0.122
fast     1.458 ns    1.483 ns    +0.025 ns   0.183 ns     0.149 ns     0.126 / 0.111
=======  ==========  ==========  ==========  ===========  ===========  ==============

The mean rose most at the slow corner, where cell delay grows most, because the gated branches now pass
through more cells (the gates below the line gate and the balance buffers in front of the gates).

Antenna figures
~~~~~~~~~~~~~~~

The abstract's antenna areas of these pins differ from release 1.1's, because their port buffers and
diodes changed. The SoC's router must use the new figures:

=================  ================  ===========  ===========
pin                figure            release 1.1  release 1.2
=================  ================  ===========  ===========
m_axis_tdata[14]   ANTENNADIFFAREA        2.8272       0.7086
m_axis_tdata[15]   ANTENNADIFFAREA        2.8272       0.7086
m_axis_tdata[25]   ANTENNADIFFAREA        0.7086       2.8272
m_axis_tdata[26]   ANTENNADIFFAREA        0.7086       2.8272
m_axis_tdata[27]   ANTENNADIFFAREA        0.7086       2.8272
m_axis_tdata[28]   ANTENNADIFFAREA        0.7086       2.8272
m_axis_tdata[29]   ANTENNADIFFAREA        0.7086       2.8272
m_axis_tdata[30]   ANTENNADIFFAREA        0.7086       2.8272
m_axis_tdata[8]    ANTENNADIFFAREA        2.8272       0.7086
s_axis_tuser[0]    ANTENNAGATEAREA        0.1807       0.1092
scan_en            ANTENNADIFFAREA       18.1386         none
scan_en            ANTENNAGATEAREA        0.5421       0.1807
scan_in[1]         ANTENNAGATEAREA        0.2132       0.3146
scan_in[3]         ANTENNADIFFAREA        4.0308         none
scan_in[3]         ANTENNAGATEAREA        0.1092       0.3146
scan_in[4]         ANTENNADIFFAREA        2.0154         none
scan_in[6]         ANTENNADIFFAREA          none       2.0154
scan_in[7]         ANTENNADIFFAREA        2.0154         none
scan_in[7]         ANTENNAGATEAREA        0.2132       0.3146
scan_out[1]        ANTENNADIFFAREA        2.8272       0.7068
=================  ================  ===========  ===========

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's function that carries spare cells for metal-only ECOs,
signed off by run 22, whose figures this section gives. Its hand-off set is built by ``make handoff``
into ``build/handoff`` with its own manifest (``runs/release_1.3_manifest.txt``).

For the SoC the following stay as in release 1.2:

- function and behaviour at every port, and the fixed latencies (line cycles 640, line latency 14)
- die, core, macro placement, supply stripes, routing layers and pins: every pin has the name,
  direction, use, layer and shape of release 1.2's abstract (``make compare-pins``)
- the clock plan and gating, and the mean clock insertion, which stays within 0.1 ns of release 1.2's
  at every corner (below), so the SoC keeps the balance that it has for release 1.2
- the supply pins, the TopMetal2 rule and the port budgets of the specification

The following change and must be taken from the release 1.3 set:

- every file of the set: GDS, netlists, abstract, Liberty models, SPEF and SDC
- the new spare list ``szeged_rect_spares.tsv`` (below)
- the antenna figures of 3 pins (below) and the ``clk`` pin load
- power, 21.4 mW at the typical corner on the workload (release 1.2: 20.6 mW), of which the clock
  network is 5.6 mW (5.3 mW). The 138 spare flops are clocked in every cycle and draw 0.51 mW of it.
- IR drop of the block's own grid, at most 0.97 mV (0.081%) on a rail (0.75 mV, 0.063%)

Clock insertion
~~~~~~~~~~~~~~~

Insertion from the ``clk`` pin to the register clock pins (``make clock-report`` on the SPEF of each
corner), 5,956 registers in release 1.3 against 5,818:

=======  ==========  ==========  ==========  ===========  ===========  ==============
corner   mean, 1.2   mean, 1.3   change      spread, 1.2  spread, 1.3  ``clk`` load,
                                                                        1.2 / 1.3 (pF)
=======  ==========  ==========  ==========  ===========  ===========  ==============
slow     3.683 ns    3.676 ns    -0.007 ns   0.427 ns     0.506 ns     0.134 / 0.122
typical  2.271 ns    2.271 ns    +0.000 ns   0.258 ns     0.304 ns     0.122 / 0.112
fast     1.483 ns    1.486 ns    +0.003 ns   0.149 ns     0.175 ns     0.111 / 0.102
=======  ==========  ==========  ==========  ===========  ===========  ==============

The tree was built anew with 138 more sinks, and its spread grew. The port registers stay within the
sign-off's bound around the mean, and the stand-alone SDC files state the port budgets against the new
arrival, as before.

Antenna figures
~~~~~~~~~~~~~~~

=================  ================  ===========  ===========
pin                figure            release 1.2  release 1.3
=================  ================  ===========  ===========
scan_in[1]         ANTENNAGATEAREA        0.3146       0.2132
scan_in[5]         ANTENNADIFFAREA          none       2.0154
scan_in[7]         ANTENNAGATEAREA        0.3146       0.2132
=================  ================  ===========  ===========

Spare list
~~~~~~~~~~

The core is divided into 16 x 10 tiles of about 178 um. Every tile whose area outside the macro halos
holds at least 5% cell area after global placement has one group of spares near its centre, which
gives 69 groups of 21 cells, 1,449 in all. A group fills three rows:

- two scan flops with reset (``sg13g2_sdfrbpq_1``)
- a mux, an XOR, a buffer, two delay cells and two inverters
- NAND, NOR, AND, OR, AOI21 and OAI21 gates, two antenna diodes and four tie-low cells

The spares are placed and locked after global placement, ahead of scan stitching and detailed
placement. ``szeged_rect_spares.tsv`` lists them, one tab-separated row per cell under a header
line. It is written from the final database, and ``make check-handoff`` fails unless its rows match
the spare instances of that database in name, cell, place and orientation and every spare is still
locked.

=============  ====================================================================
column         content
=============  ====================================================================
instance       ``spare_<group>_<kind>``
cell           kit cell
group          tile as ``xCCyRR``, column and row counted from the south-west corner
kind           role in the group (``flop_a``, ``nand2``, ``tie_0`` and so on)
x_um, y_um     lower-left corner of the placed cell in um, as DEF gives it
orientation    that of the row (``R0`` or ``MX``)
use            ``free``, or ``used`` once an ECO has taken the cell
=============  ====================================================================

Every row of a release is ``free``. An ECO should take cells from the group nearest the logic it
changes, and mark their rows ``used`` in the list of its own release. Note the following:

- The logic cells, diodes and tie cells are dont_touch, so the flow neither sized nor removed them. The
  flops are not dont_touch.
- Every input is tied low through the group's tie cells, each of which drives at most 8 inputs on a
  net named ``spare_<group>_low_<n>``. An ECO cuts the inputs it uses off that net. Logic outputs are
  left open.
- The flops are clocked by the free-running ``clk``, behind no clock gate, and are reset by the
  synchronized reset. Their ``D`` input is tied low. Both flops of each group sit in the scan chains
  with ``scan_en`` on their ``SCE`` pin, so a flop that an ECO takes must stay in its chain, and its
  ``Q`` keeps driving the next scan input.

Release 1.4
-----------

Release 1.4 mends three faults of release 1.3 at the ports and holds every register stage to the 90%
rule, on a new layout signed off by run 24 (``runs/stages_23.rst``). Its hand-off set is built by ``make
handoff`` into ``build/handoff`` with its own manifest (``runs/release_1.4_manifest.txt``). The sections
above give its figures.

The ports see these changes, each only in a case that release 1.3 got wrong:

- Rows inside the operating envelope are no longer flagged where one beat needs four new words of one
  macro with the miss queue empty, or where the source turns in y at a row boundary at full x speed.
  The first of these flagged rows of a camera mesh with barrel distortion in release 1.3.
- A line period from T(798) to T(799) of 2^20 cycles or more no longer wraps. Up to 2^24 - 1 cycles the
  rows after input row 799 start P apart, and a longer period is taken as 2^24 - 1 cycles.
- Rows outside the envelope are flagged less often (the ramp meshes of the verification plan flag 47
  rows against 103).

For the SoC the following stay as in release 1.3:

- the fixed latencies (line cycles 640, line latency 14), the operating envelope and every other
  behaviour at the ports
- die, core, macro placement, supply stripes, routing layers and pins, which ``flow/pins.tcl`` places
  as in release 1.2 and 1.3
- the clock plan and gating, and the mean clock insertion within 0.1 ns of release 1.2's at every
  corner (3.618, 2.240 and 1.479 ns against 3.683, 2.271 and 1.483 ns), so the SoC keeps its balance
- the spare grid and the make-up of a group

The following change and must be taken from the release 1.4 set:

- every file of the set: GDS, netlists, abstract, Liberty models, SPEF and SDC
- the spare list: global placement filled 73 tiles, so there are 73 groups (1,533 cells) against 69
- the antenna figures in the abstract, which were not compared with release 1.3's, because its abstract
  was not rebuilt in this run
- the scan chains, 791 or 792 flops each (Reset, modes and scan)

