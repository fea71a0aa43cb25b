Release 1.1 run
===============

Run 12 builds and signs off both releases. It was made from a fresh clone of commit 5fa42dc with an empty
build folder by one command, ``make signoff SIGNOFF_JOBS=8``, at the pinned 4 threads for the stages and
8 for routing and the ECO. The command first rebuilt release 1.0 (variant ``base``) and ran its sign-off
and own checks, then built release 1.1 (variant ``eco1``) from release 1.0's final database and ran the
same for it. It ended with exit status 0 after 160 minutes:

============================================  ==========
step                                          minutes
============================================  ==========
release 1.0, synthesis to the timing views    82
release 1.0, hand-off set                     5
release 1.0, full ``signoff run`` (-j 8)      22
release 1.0, own checks                       5
release 1.1, synthesis and derivation         1
release 1.1, ECO stage                        5
release 1.1, reroute check, final, views      8
release 1.1, hand-off set                     4
release 1.1, full ``signoff run`` (-j 8)      22
release 1.1, own checks                       6
============================================  ==========

A CI run of the same commit and the eco1 layout work of the session shared the machine.

Release 1.1 adds one error event. A frame start that arrives while the engine is unconfigured raises
``status_error`` three edges after the beat, where release 1.0 ignored it without an event. The RTL
change is one term in the next state of ``evt_line`` in the line control
(``evt_line <= abort | unconfigured_start``, with ``unconfigured_start = frame_start_beat & ~cfg_valid``),
kept in ``eco/eco1.patch`` with its model and testbench changes.

Release 1.0 again
-----------------

Every stage database from ``1_synth.odb`` to ``6_final.odb``, the final DEF, netlist and SDC and the
abstract LEF are byte-identical to run 11's (``cmp``, 21 files). The GDS read without its 215 date
fields gives run 11's sha256 (75e6495c...), and every hand-off file but the GDS and the SPEF files has
the sha256 of ``runs/release_1.0_manifest.txt``. The sign-off figures are run 11's (setup +0.1466 ns,
hold +0.0489 ns fast, 36.09 mW, 59,809 placed cells), and ``record`` passed on them.

The bench has gained tests since run 11 (the mutant survivors and refused packets cut by pixel beats),
so the function checks of release 1.0 are not run 11's. The mutant check caught 28 of 30 and 17 of 20,
and the gate-level runs on the final netlist gave 168 unflagged rows at B = 0 (95 in run 11) and the
same counts as run 11 at the other offsets, with every first beat matched.

How the change was found
------------------------

The patched RTL was synthesized with the frozen settings (variant ``eco1``, 91,219 cells with the ABC
buffers against 91,562 for release 1.0, since ABC maps the whole netlist again). ``scripts/eco_patch.py``
then compared it with the frozen synthesis and with release 1.0's final netlist:

- The next state of all 5,563 registers was simulated in both syntheses over 4,096 random vectors of the
  cut points (input ports, register and macro outputs). Only ``u_line.evt_line`` differs.
- Its fan-in cone in the patched synthesis was copied into the layout netlist from the register's D
  input back to the first nets that the layout already has. A layout net replaces a synthesis net only
  when enumeration over the union of both cones' supports (at most 22 cut points) proves them equal.
  Buffers of the synthesis are not copied.
- The result is three cells on four tapped nets. ``make eco-patch-bad`` shows the derivation stopping
  when the two syntheses do not differ.

::

    registers compared: 5563 by next state over 4096 random vectors
    registers changed: 1
      u_line.evt_line$_DFF_PN0_
    cells added: 3
      eco1_cell_1 sg13g2_nor2_1 A=_027444_ B=_027452_ Y=eco1_net_1 (patched synthesis _108707_)
      eco1_cell_2 sg13g2_inv_2 A=eco1_net_1 Y=eco1_net_2 (patched synthesis _108709_)
      eco1_cell_3 sg13g2_o21ai_1 A1=cfg_valid A2=eco1_net_2 B1=_027697_ Y=eco1_net_3 (patched synthesis _110281_)
    layout nets tapped: 4
      _027444_ equals _026979_ of the patched synthesis, support 1
      _027452_ equals _026983_ of the patched synthesis, support 2
      _027697_ equals _028472_ of the patched synthesis, support 18
      cfg_valid equals _026974_ of the patched synthesis, support 1
    reconnected: u_line.evt_line$_DFF_PN0_/D from _027592_ to eco1_net_3

In RTL terms ``_027444_`` is the inverted ``in_user[0]``, ``_027452_`` the inverted pixel beat
(``in_valid`` and not ``in_user[1]``) and ``_027697_`` the inverted ``abort``, whose net ``_027592_``
drove ``evt_line`` before. The NOR gives ``frame_start_beat``, and the OAI forms
``abort | (frame_start_beat & ~cfg_valid)``.

The change is complete because only one register's next state differs, and the sign-off ``equiv`` check
proves every register of the final netlist equal to the patched synthesis (6 of 6 items), and ``rtl``
proves it against the patched RTL. The old D net keeps its other loads, so no cell became dead and none
was removed.

ECO stage
---------

``flow/eco1.tcl`` reads release 1.0's ``6_final.odb`` and writes ``5_5_eco.odb`` of the variant. The
frozen facing-cut reroute and final stages then run unchanged on it. The stage:

- removes the fill and applies the patch, stopping if a named net is missing or the old connection is
  not the one the derivation saw
- puts each new cell at the mean of the pins that it joins
- times each new input driven by a start cell on release 1.0's extracted SPEF, with a placement estimate
  for the touched nets, and puts a delay cell in front of an input whose hold slack is under the flow's
  margin of 0.08 ns
- locks every start cell, legalizes the new ones and puts the old placement status back
- removes the wires of the touched nets only, routes, checks antennas, fills and extracts

::

    ECO: u_line.evt_line$_DFF_PN0_/D moved from _027592_ to eco1_net_3
    ECO: hold at eco1_cell_1/A from _027444_, 0.299 ns estimated
    ECO: hold at eco1_cell_1/B from _027452_, 0.368 ns estimated
    ECO: hold at eco1_cell_3/B1 from _027697_, 0.446 ns estimated
    ECO: hold at eco1_cell_3/A1 from cfg_valid, -0.027 ns estimated
    ECO: eco1_hold_1 (sg13g2_dlygate4sd1_1) put before eco1_cell_3/A1, hold 0.048 ns estimated
    ECO: eco1_cell_1 legalized at (1071.84, 1050.84) MX
    ECO: eco1_cell_2 legalized at (1068.96, 1054.62) R0
    ECO: eco1_cell_3 legalized at (1070.88, 1054.62) R0
    ECO: eco1_hold_1 legalized at (1073.76, 1058.40) MX
    ECO: 9 nets to route: _027444_ _027452_ _027592_ _027697_ cfg_valid eco1_net_1 eco1_net_2 eco1_net_3 eco1_hold_net_1
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Facing cuts: 0 pairs before reroute round 1

``cfg_valid`` is clocked through the configuration clock gate and reaches its register 0.27 ns before
``evt_line`` is clocked at the fast corner. In a first trial of the stage without the delay cell this
path had 0.007 ns of hold on extracted wires, so the stage now adds the delay cell, which gives it
0.085 ns. The estimate before routing was 0.034 ns pessimistic against extraction.

No new cell is a register, so the clock tree and the scan chains are unchanged: 8 chains of 727 or 728
flops, as in release 1.0.

Netlist difference
------------------

The hand-off netlists of the two releases differ in these lines only (``diff``, 17 lines)::

    >  sg13g2_nor2_1 eco1_cell_1 (.A(_027444_), .B(_027452_), .Y(eco1_net_1));
    >  sg13g2_inv_2 eco1_cell_2 (.Y(eco1_net_2), .A(eco1_net_1));
    >  sg13g2_o21ai_1 eco1_cell_3 (.B1(_027697_), .Y(eco1_net_3), .A1(eco1_hold_net_1), .A2(eco1_net_2));
    >  sg13g2_dlygate4sd1_1 eco1_hold_1 (.A(cfg_valid), .X(eco1_hold_net_1));
    <     .D(_027592_),        (u_line.evt_line$_DFF_PN0_)
    >     .D(eco1_net_3),

plus the declarations of the four new nets.

Frozen figures
--------------

The ``[frozen]`` check compares the final database with release 1.0's ``6_final.odb``. Ports, pins,
pin order, outline, placement and clock tree are unchanged, with no ``except``. Its figures are the ECO's
goals in ``signoff/szeged_rect_eco1.toml``:

=================  =====  ====  =========================================================
figure             value  goal  what it holds
=================  =====  ====  =========================================================
cells_added        4      4     the three cells of the patch and the delay cell
cells_removed      0      0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      11     11    the 4 new nets, the 4 tapped nets, the old D net, and the
                                wires of ``frame_active`` and ``net7429``, which the router
                                moved while it routed them
=================  =====  ====  =========================================================

Timing
------

Both releases are timed by the full sign-off run on their own extracted parasitics:

===========================================  ==============  ==============
figure                                       release 1.0     release 1.1
===========================================  ==============  ==============
setup, slow corner                           +0.147 ns       +0.147 ns
hold, fast corner                            +0.049 ns       +0.049 ns
hold, slow corner                            +0.257 ns       +0.257 ns
shift mode setup, slow corner                +14.60 ns       +14.60 ns
placed cells                                 59,809          59,813
cell area                                    931,397 um2     931,435 um2
power (estimate, typical, workload)          36.09 mW        36.09 mW
===========================================  ==============  ==============

The new cells' worst paths, from the ECO stage's report on the extracted wires:

======================  ===========================  ======================  =====================
new cell                startpoint                   setup at slow           hold at fast
======================  ===========================  ======================  =====================
eco1_cell_1, _2         ``u_input.in_valid``,        9.695 ns                0.341 ns
                        ``u_input.in_user[0]``
eco1_cell_3             ``u_input.in_valid``         5.842 ns (abort path)   0.085 ns
                        ``u_config.cfg_valid``       10.217 ns               0.085 ns
eco1_hold_1             ``u_config.cfg_valid``       10.217 ns               0.085 ns
======================  ===========================  ======================  =====================

Layout
------

.. image:: eco_12.png

The ruler from the north edge ends at the four cells, just west of the die's centre line and below the
mesh macro. The window below is 60 um across, with the new cells highlighted in green and the wires of
the new nets in yellow (``scripts/eco_picture.tcl``):

.. image:: eco_12_zoom.png

Sign-off
--------

Both configurations gave SIGNOFF PASS in ``make signoff``, and every own check passed on both databases:
fanout, chains, floorplan (on the final database for release 1.1, see the verification plan), scan
shift, stage table, clock report at three corners, facing cuts, hand-off check and the four-state check
(on the patched RTL for release 1.1).

.. include:: eco_12_signoff.txt
   :literal:

``signoff run --release`` on release 1.1's database at commit 5fa42dc, with ``signoff/pending`` empty,
gave SIGNOFF PASS in 22 minutes. Its gate-level runs on the final netlist passed from all four starts
with equal counts: 195 unflagged rows at B = 0, 802 at B = 11, 861 at B = 23 and 40 at B = 1, 2, 3, 5
and 8, each with every first beat matched in both cameras and lanes.

.. include:: eco_12_release.txt
   :literal:

The hand-off set of release 1.1 (``runs/release_1.1_manifest.txt``) was checked by the hand-off check
of ``make signoff``::

    lef          PASS  build/handoff_check_eco1/lef.rpt
    netlist      PASS  build/handoff_check_eco1/netlist.rpt
    timing_slow  PASS  build/handoff_check_eco1/timing_slow.rpt, worst |diff| in ns: setup 0.000005, hold 0.000005, clock-out-max 0.004374, clock-out-min 0.003763
    timing_typ   PASS  build/handoff_check_eco1/timing_typ.rpt, worst |diff| in ns: setup 0.000005, hold 0.000005, clock-out-max 0.004215, clock-out-min 0.003699
    timing_fast  PASS  build/handoff_check_eco1/timing_fast.rpt, worst |diff| in ns: setup 0.000005, hold 0.000005, clock-out-max 0.004248, clock-out-min 0.004225
    HANDOFF CHECK PASS

Its LEF and its six stand-alone SDC files are byte-identical to release 1.0's.

What was not run
----------------

- The kit's extra DRC rules are left out of the full run, as for release 1.0. ``make FLOW_VARIANT=eco1
  drc-extra`` ran them on the ECO's GDS built in the working folder before run 12, from the same
  scripts. Its stage databases from ``5_5_eco.odb`` to ``6_final.odb`` are byte-identical to run 12's,
  and its GDS read without the date fields has run 12's sha256 (373ab6e6...). Every partition was
  clean::

      PASS  drc          3 of 3 items passed, 13117 s

- The kit's density rules, because the GDS holds no metal fill.
- ``signoff run --release`` on release 1.0 was not repeated. Its database is run 11's byte for byte.
- Capture mode and ATPG, and dynamic IR drop, as for release 1.0.
- The delay-cell step of the ECO stage chooses only ``sg13g2_dlygate4sd1_1`` and checks the estimate
  once. The extracted hold of the path it mends is checked by the full sign-off run, not by the stage.
