Spare trial on release 1.3
==========================

The trial asks whether a functional fix on release 1.3 can be made in the metal layers alone, using
its spare cells. It is not a release. We took a copy of run 20's final database (variant ``base``,
sha256 cc037adc), which is release 1.3's layout (``spares_22.rst``), and ran ``make spare-trial`` at
commit ee2aa3c with 4 threads. It took 11.5 minutes, of which 7.5 went to ``flow/spare_trial.tcl``, 2.7
to the unchanged final stage in the variant ``trial`` and 80 s to the frozen check.

Change
------

Spare group x08y04 lies in the left tap cache near the middle of the die. Its NAND2 now reads the
output of the nearest register with at most three loads, and its first flop captures the NAND2's
output. Clock, reset and scan pins stay as they were, so in functional mode the spare flop is read by
nothing and the block's function is unchanged.

=========================  ===========================================  =====================================
pin                        before                                       after
=========================  ===========================================  =====================================
spare_x08y04_nand2/A, B    spare_x08y04_low_1 (tie)                     u_tap_left.g_entry[0].row[3]
spare_x08y04_nand2/Y       open                                         spare_x08y04_nand2_out
spare_x08y04_flop_a/D      spare_x08y04_low_0 (tie)                     spare_x08y04_nand2_out
=========================  ===========================================  =====================================

The tapped net is the Q of ``u_tap_left.g_entry[0].row[3]$_DFF_PN0_``, 11.94 um from the gate, and
had two loads before. The NAND2 and both tie nets are dont_touch. A tie net refuses to give up a pin
while it carries the mark (ODB-0372), so the script clears it for the edit and sets it again. The NAND2
stays free.

The four touched nets lost their wires between ``global_route -start_incremental`` and
``-end_incremental``. ``detailed_route`` then routed them over every kept wire and the existing fill.
From the trial's log::

    Spare trial: u_tap_left.g_entry\[0\].row\[3\]$_DFF_PN0_ Q (u_tap_left.g_entry\[0\].row\[3\], 2 loads) taken from 11.94 um
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Spare trial: 0 routing violations left
    Spare trial: 0 antenna violations
    Spare trial: 0 pairs of facing cuts
    Spare trial: 605841 instances, none added, moved, resized or removed
    Spare trial: wires differ on 4 nets, 4 touched and 0 neighbours

What the router changed
-----------------------

The router changed the wires of the four touched nets and of no other net. The script compares every
net's segments, vias and patches before and after, layer by layer.

================================  ==============================
net                               layers whose wires differ
================================  ==============================
u_tap_left.g_entry[0].row[3]      Metal2, Metal3, Via1, Via2
spare_x08y04_low_1                Metal2, Metal3, Via1
spare_x08y04_low_0                Metal2, Via1
spare_x08y04_nand2_out            Metal2, Via1
================================  ==============================

Metal4, Metal5 and the cuts above Via2 are untouched. Note that the router may still move neighbours.
When the script was run on the filled database before the ECO stage, it also rerouted one
neighbouring net on Metal2, Metal3 and Via2.

Frozen check
------------

``signoff/szeged_rect_trial.toml`` keeps the base layers, pins and outline against the base
database. ``signoff run signoff/szeged_rect_trial.toml --only frozen --out build/signoff/trial``
gave::

    PASS  frozen       3 of 3 items passed, 79 s
    SIGNOFF PARTIAL szeged_rect_trial (not signed off): 1 passed; not run: lock, design, ...

Each item reported 0 changes.

=====================================  ================  ================
figure                                 base              trial
=====================================  ================  ================
instances, fill included               605,841           605,841
cells added, removed, resized, moved   n/a               0, 0, 0, 0
nets rerouted (frozen check)           n/a               4
nets with changed wires (script)       n/a               4
setup WNS, slow                        +0.089 ns         +0.089 ns
hold WNS, slow / fast                  +0.180 / +0.056   +0.180 / +0.056
drivers without parasitics             897               896
antenna violations                     0                 0
=====================================  ================  ================

The timing rows come from the final stage of each variant. The NAND2's output now has a load, so one
driver fewer is left without parasitics.

Warnings and open points
------------------------

- GRT-0300 (timing not available) comes from the trial session, which loads no Liberty or SDC. The
  incremental global route then has no critical nets, which does not matter for four short nets.
- DRT-0349 (LEF58_ENCLOSURE without CUTCLASS, 10 lines) appears in every routing stage of the flow.
- STA-0101 (object 'NULL' not found) appeared 896 times in the final stage's extraction, once for each
  spare output without a net (897 in the base final stage). The extraction check has since stopped
  asking the timer for the net of a pin that has none.
- The new path from the tapped register to the spare flop is timed only through the block's worst
  slack, which did not change. Its own slack was not reported.
- Only the frozen check ran. DRC, LVS, sign-off antenna and routing checks and timing at sign-off were
  not run on the trial's GDS.
