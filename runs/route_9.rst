Rebuild from a clean checkout and the facing-cut reroute
========================================================

Run 9 rebuilt the block from a clean checkout (commit a104e9f, frozen RTL f32a34d) with ``make final
views`` on a new machine of the same kind, at 4 threads for the stages and 8 for routing and the ECO
rounds. The first pass went through every stage of run 8 to the final views. The new stage
``5_6_reroute`` was then added, and a second ``make final views`` ran it and the final stage and views
again on the same ECO database. The second pass is the one signed off.

Repeatability
-------------

With the thread counts pinned, every stage gave run 8's figures again, to the picosecond:

==========================================  =================  =================
point (flow's own report)                   slow setup / hold  fast setup / hold
==========================================  =================  =================
global route, repaired                      +0.137 / +0.031    +4.421 / +0.012
filled database, extracted                  -0.461 / -0.056    +4.782 / -0.056
first ECO round, routed and extracted       -0.529 / +0.230    +4.648 / +0.038
second ECO round, routed and extracted      +0.147 / +0.257    +4.654 / +0.049
after the reroute, extracted                +0.147 / +0.257    +4.654 / +0.049
==========================================  =================  =================

The flow took 68 minutes from synthesis to the three timing views, most of it in detailed routing
(13 minutes) and the two ECO rounds (18 minutes each). The reroute stage took 12 minutes, nearly all of
it in the router's pin access and first pass over the whole block.

The LVS short
-------------

Run 8's sign-off found one short, ``_052495_`` (``_135654_/Y``) with ``_073321_`` (``_158782_/Y``),
while a trace of Metal1 to Metal4 and their vias in the GDS found the two nets apart. The two nets
enter the neighbouring pins B and C of the NOR3 ``_158788_``, and their Via1 cuts stand 0.22 um apart,
face to face, which is the minimum spacing of the rule deck.

LVS extracts the GDS with Magic. The kit's Magic input rules grow each Via1 to Via4 cut by 5 nm, and
then grow by 105 nm and shrink by 105 nm, which closes gaps of up to 0.21 um. Two 0.19 um cuts 0.22 um
apart are 0.21 um apart after the first step, so they merge into one contact that joins both Metal1
pins and both Metal2 wires. We checked this with a small GDS of three pairs of Via1 cuts, each cut with
its own Metal1 and Metal2 and a label, read and extracted by Magic with the kit's start-up file:

==============================================  ==========================
pair                                            Magic's extraction
==============================================  ==========================
0.22 um apart, face to face                     one node (``equiv``)
0.23 um apart, face to face                     two nodes
0.22 um apart, offset 0.1 um along the edge     two nodes
==============================================  ==========================

The layout is legal, and the kit's KLayout DRC passes it. Run 7 had no such pair, and run 8's second
reroute happened to make one.

Fix
---

``flow/facing_cuts.tcl`` lists every pair of Via1 to Via4 cuts on different nets, supply nets included,
that face each other across less than 0.23 um. The new stage ``5_6_reroute`` removes the wires of one
signal net of each pair and routes it again with every other wire kept. On this run it found exactly
run 8's pair and rerouted one net::

    Facing cuts: Via1 at (1386.48, 1222.645) on _052495_ and _073321_
    Facing cuts: 1 pairs before reroute round 1
    [INFO DRT-0199]   Number of violations = 0.
    Facing cuts: 0 pairs before reroute round 2

Timing did not change, and the antenna check found no violation. ``make check-facing-cuts`` passes on
the final database.

Sign-off
--------

The full ``signoff run`` on run 9's database (``-D variant=base``, the default), in both modes at every
corner, with the kit's extra DRC rules left out as described in the README:

.. include:: route_9_signoff.txt
   :literal:

Setup, hold, slew, capacitance, the stage table and the clock tree are those of run 8 (see
``route_8.rst``), since the reroute changed one net.

``make drc-extra`` on the same GDS (``signoff run --only drc`` with the kit's extra rules, 4 jobs)
passed with 0 markers in the main and all six extra partitions after 14,418 s; the latch-up partition
alone took 13,802 s.

.. image:: route_9.png
