Clock tree with the new gates
=============================

Run 14 was ``make signoff`` from a clean clone of commit 408f664, the first with the 28 new clock gates
(1,748 flops) in the RTL, and with the tree plan of run 13. We stopped it in detailed routing, because
its clock-tree stage was already out of bounds:

::

    Clock clk slow: 5818 registers, arrival 2.778 to 4.450 ns, mean 3.806, spread 1.672
    Clock clk fast: 5818 registers, arrival 1.350 to 2.122 ns, mean 1.785, spread 0.772
    [INFO RSZ-0032] Inserted 1712 hold buffers.

and ``scripts/clock_report.tcl`` on its clock-tree database found 13 root nets of slot-gate trees with
16 sinks, twice the fanout limit (it first stopped on the gate names, whose brackets a pattern
misreads, which was fixed). The per-branch table of that report showed the causes:

- The tool builds a small H-tree for each 64-flop slot gate without sink clustering, and its root drove
  16 leaves.
- The configuration and mesh branches arrived 0.82 and 0.75 ns before the mean, and the ungated branch
  0.41 ns after it. The tool balances gated against free branches only coarsely.
- The line gate's clock pin was 2.7 ns ahead of its registers, which its enable path loses.

The fix, in ``flow/cts.tcl``, has three steps after the tool's tree: nets over 8 sinks are split by
location behind new buf_2, each gate whose registers arrive early gets a chain of buf_2 in front of its
clock pin towards the mean of the ungated registers (top-level gates first, then gates below a gate),
and leaves are upsized for slew as before. Trials on run 14's cloning-stage database, each with the
post-tree repair and the clock power estimate (new gates at their measured open fractions):

=====  ==========================================  ===============  ===============  =====  =======  ==========
trial  change                                      slow mean,       fast mean,       hold   clock    slow setup
                                                   spread (ns)      spread (ns)      bufs   mW       after repair
=====  ==========================================  ===============  ===============  =====  =======  ==========
g1     fanout split, balance at 0.10 ns a buffer   4.078, 0.854     1.898, 0.424
g2     balance at 0.06 ns a buffer                 4.277, 0.654     1.983, 0.333     834    5.57     -0.215
g3     g2 and a buffer for a slow gate pin         4.305, 0.654     1.996, 0.337     852    5.62     -0.215
g4     g3 and gates clustered within 150 um        3.804, 0.624     1.800, 0.392     764    5.30     -0.130
g5     g4 and every clock buf_2 leaf checked       3.785, 0.493     1.792, 0.337
=====  ==========================================  ===============  ===============  =====  =======  ==========

- A buf_2 in front of a gate adds 0.06 ns at the slow corner, not the 0.10 ns first assumed (g1 left
  the configuration branch 0.27 ns early).
- In g2 the clock power estimate found 17 clock pins over 150 ps at the typical corner, up to
  0.47 ns at slot gates: the tool had hung five slot gates up to 1.1 mm apart on one buf_4 leaf, since
  it clusters gates as macros with a diameter of 1,649 um. A buffer beside each such gate (g3) cured the
  slew. Holding the gate clusters to 150 um (g4) did so without extra buffers and let the tool balance
  the branches better itself: the 32 gates needed 27 balance buffers in all (the tool's own delay
  buffers were 81), and the mean insertion fell by 0.5 ns.
- g5 checks every clock buf_2 for leaf slew, not only the tool's named leaves, and is the clock-tree
  stage of commit 4de7623, which run 16 built.

The clock picture ``runs/clock_14.png`` shows g5's clock nets over the placement, before routing
(green free-running, yellow the line gate, cyan the slot gates, magenta the other gates). The slot-gate
trees sit in the channels beside the band macros, where the crossing registers are placed.

Not checked at this point: the gate enable paths and the stage table, which need the routed database.
