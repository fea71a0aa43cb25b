Clock tree by level
===================

Release 1.1's tree used ``sg13g2_buf_16`` at every level: 1,353 tree buffers, 36 delay buffers and 359
dummy loads, 17.61 mW of the block's 36.09 mW in run 12. The tool picked its characterization buffer
from the list {buf_4, buf_8, buf_16} and took the largest for every segment. These trials changed only
the clock-tree stage and judged each plan on the clock-tree database, before any routing.

Each trial ran ``flow/cts.tcl`` with its options on a saved cloning-stage database, at 4 threads.
``scripts/clock_power.tcl`` then timed the database at the typical corner with placement wires and the
activity of run 12's workload. On release 1.0's own clock-tree database it gave 17.57 mW for the clock
network, against the sign-off's 17.61 mW on the final database, so the estimate was taken as a fair
guide. Insertion and spread are from the stage's register arrival report, and setup and hold are before
the post-tree repair.

Trials on release 1.0's placement
---------------------------------

=====  ====================  ========  =======  ===============  ===============  ===============
trial  root, trunk, leaf     leaf um,  clock    slow mean,       fast mean,       slow setup,
                             step um   mW       spread (ns)      spread (ns)      hold (ns)
=====  ====================  ========  =======  ===============  ===============  ===============
1.0    buf_16 throughout     60, 100   17.57    3.518, 0.330     1.766, 0.290     -0.258, -1.091
t1     buf_8, buf_4, buf_2   60, 100   6.38     4.633, 0.764     2.100, 0.284     -0.599, -1.295
t2     buf_8, buf_4, buf_2   100, 200  6.03     3.858, 0.808     1.783, 0.312     -0.526, -1.418
t3     buf_8, buf_8, buf_4   80, 150   7.54     3.560, 0.566     1.704, 0.291     -0.429, -1.265
t4     buf_16, buf_8, buf_2  100, 200  7.33     3.191, 0.459     1.565, 0.252     -0.254, -1.071
t5     t4, gates moved       100, 200  7.25     3.193, 0.487     1.565, 0.254     -0.306, -1.111
t7     buf_8, buf_8, buf_2   100, 200  6.48     3.144, 0.469     1.521, 0.258     -0.251, -1.033
t8     buf_8, buf_8, buf_4   100, 200  7.20     3.128, 0.465     1.515, 0.267     -0.227, -1.084
=====  ====================  ========  =======  ===============  ===============  ===============

Every trial had no dummy loads. The leaf column gives the cluster diameter and the buffer distance on
trunks. The 1.0 row is release 1.0's own tree at the same point (its clock figure after the post-tree
repair).

- A buf_4 trunk (t1, t2) saves 0.4 mW against buf_8 but adds 0.7 ns of insertion at the slow corner,
  and t1's 100 um buffer step put 15 buffers on the path of the free-running registers.
- A buf_4 leaf (t8) costs 0.7 mW against buf_2 (t7) and gains nothing in skew.
- With a buf_16 root (t4) the tree held 197 buf_16 (the root and the delay buffers that balance the
  branches), 0.85 mW more than t7.
- Moving the gates (t5) and ``-balance_levels`` (a trial identical to t5) changed little here.

We took t7: buf_8 root and trunks every 200 um, buf_2 leaves for clusters within 100 um. The figures
for that diameter are in the specification (Clocks and test).

Trials on release 1.2's placement
---------------------------------

The same plan on the placement with shared tie cells (commit e07c039, no new gates yet):

=====  ====================================  =======  ===============  ===============  ==============
trial  change                                clock    slow mean,       fast mean,       worst clock
                                             mW       spread (ns)      spread (ns)      pin slew, typ
=====  ====================================  =======  ===============  ===============  ==============
n7     t7                                    6.45     3.137, 0.557     1.514, 0.310     0.155 ns, 9
n9     n7 and a clock-path slew limit        6.45     identical to n7
n10    n7 and gates moved to their sinks     6.44     3.160, 0.660     1.523, 0.351     0.156 ns, 16
f1     n10 and leaves upsized over 0.19 ns   6.50     3.158, 0.660     1.522, 0.351     0.123 ns, 0
=====  ====================================  =======  ===============  ===============  ==============

The last column counts the register clock pins over the sign-off's 150 ps at the typical corner. The
tool's net repair ignored ``set_max_transition -clock_path``, so the stage upsizes a leaf buffer
itself where its registers see more than 0.19 ns at the slow corner (the slow corner's slew is about
1.4 times the typical one on these nets). f1 became ``flow/cts.tcl`` of commit e07c039. Its upsizing
matched every ``sg13g2_buf_2`` then, so in run 13 it also upsized 56 data buffers, and the filter was
narrowed to clock buffers after the run.

Run 13
------

Run 13 was ``make signoff`` in the working folder at commit e07c039 (tree of f1, shared tie cells, RTL
of release 1.1), at 4 and 8 threads, alongside other runs. Its synthesis and layout are of that commit.
Its sign-off run read the RTL of the working folder, which by then held the first clock gates, so the
function checks of this run belong to that later RTL. The layout figures are the run's own.

=============================  =====================  =====================
figure                         release 1.1 (run 12)   run 13
=============================  =====================  =====================
power                          36.09 mW               24.82 mW
clock network                  17.61 mW               6.54 mW
flops                          12.02 mW               11.76 mW
setup, slow                    +0.147 ns              +0.253 ns
hold, fast                     +0.049 ns              +0.056 ns
placed cells                   59,813                 57,879
cell area                      931,435 um2            864,812 um2
hold buffers after the tree    not recorded           387
mean insertion slow, typ,      3.367, 2.138,          3.196, 1.976,
fast (ns)                      1.458                  1.291
spread slow, typ, fast (ns)    0.422, 0.261, 0.183    0.631, 0.366, 0.227
worst stage                    3-4 right1 9.363 ns    3-4 left0 8.987 ns
IR drop                        0.059%                 0.052%
=============================  =====================  =====================

::

    SIGNOFF FAIL szeged_rect (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
        fail power_mw: 24.818, recorded as 36.092 (within 0.722)

Every check but ``record`` passed, and ``record`` failed only because the figures moved from those of
``runs/signoff.csv``. Of the own checks only the power report failed: it gave the antenna diodes on
clock nets the register kind and stopped on them, which was fixed after the run. The tree alone met the
power goal by 0.18 mW, too little margin for the release, so the clock gates followed (see
``gating_14.rst``). The insertion fell by about 0.17 ns at every corner.

``runs/clock_13.png`` shows the routed clock nets of run 13 (green free-running, yellow the line gate,
magenta the other gates), and ``runs/clock_12.png`` those of release 1.1.
