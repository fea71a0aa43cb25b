Runs
====

Runs 1 to 3 were made with ``make place-detail`` at 4 threads on the commit named. WNS and TNS are setup
at the slow corner (1.08 V, 125 C) in mode ``func``, with ideal clocks and placement parasitics in
runs 1 to 3. Runs 4 and 5 are timed with propagated clocks and global-route parasitics, and their
overflow is the global router's. Runs 6 to 13, 15, 16 and 18 to 24 went to GDS; their figures are those of ``signoff run``
on the routed database after the ECO stage, and DRC is the router's own count after the last pass.

===  =======  ==============  ========  =========  ============  ========  ===  ====  =======
run  commit   stage           WNS (ns)  TNS (ns)   hold (ns)     overflow  DRC  mm2   cells
===  =======  ==============  ========  =========  ============  ========  ===  ====  =======
1    7729e62  detailed place  -16.655   -20,234    -0.65 slow    22.0%     n/a  1.21  85,020
2    3a223b0  detailed place  -0.189    -1.0       not repaired  21.6%     n/a  1.20  83,745
3    cd7b71d  detailed place  -0.081    -0.605     not repaired  22.5%     n/a  1.23  85,885
4    3a223b0  global route    -0.390    -2.07      -0.112        0         n/a  n/a   n/a
5    cd7b71d  global route    -0.091    -0.45      -0.018 fast   0         n/a  n/a   n/a
6    cd7b71d  ECO, GDS        -0.605    -6.68      -0.033 fast   0         0    1.46  93,204
7    f32a34d  ECO, GDS        -0.156    -1.18      -0.036 fast   0         0    0.90  57,696
8    56d9234  2 ECOs, GDS     +0.147    0          +0.049 fast   0         0    0.93  59,809
9    a104e9f  reroute, GDS    +0.147    0          +0.049 fast   0         0    0.93  59,809
10   fb719cd  make signoff    +0.147    0          +0.049 fast   0         0    0.93  59,809
11   51f8178  make signoff    +0.147    0          +0.049 fast   0         0    0.93  59,809
12   5fa42dc  make signoff    +0.147    0          +0.049 fast   0         0    0.93  59,809
12   5fa42dc  ECO 1, GDS      +0.147    0          +0.049 fast   0         0    0.93  59,813
13   e07c039  make signoff    +0.253    0          +0.056 fast   0         0    0.86  57,879
14   408f664  stopped         n/a       n/a        n/a           n/a       n/a  n/a   n/a
15   5fa42dc  past release    +0.147    0          +0.049 fast   0         0    0.93  59,813
16   4de7623  GDS, sign-off   +0.089    0          +0.049 fast   0         0    0.85  54,452
18   b85bb01  make signoff    +0.118    0          +0.057 fast   0         0    0.85  54,446
19   9dedc68  make signoff    +0.118    0          +0.057 fast   0         0    0.85  54,446
20   5a7dea2  GDS, --record   +0.089    0          +0.053 fast   0         0    0.87  56,106
21   9dedc68  past release    +0.118    0          +0.057 fast   0         0    0.85  54,446
22   28483d4  make signoff    +0.089    0          +0.053 fast   0         0    0.87  56,106
23   2bff35a  GDS, --record   +0.284    0          +0.029 fast   0         0    0.91  57,772
24   95c2938  make signoff    +0.284    0          +0.029 fast   0         0    0.91  57,772
===  =======  ==============  ========  =========  ============  ========  ===  ====  =======

Area is the placed standard-cell area, and cells are placed standard cells without taps or fill.

- Run 1 (``placement_1.rst``) showed the tap-fetch request path 25 ns deep and the cell count at 2.6
  times the plan.
- Run 2 (``placement_2.rst``) followed the rewrite of that path as parallel logic and added setup repair
  to the placement stage.
- Run 3 (``placement_3.rst``) added the stage-5 lookahead copy in each cache (L = 14) and led to the new
  density limit.
- Run 4 (``cts_route_4.rst``) took the run-2 database through the clock tree and global route, with no
  overflow.
- Run 5 (``cts_route_5.rst``) took the run-3 database, the current RTL, through the same stages.
- Run 6 (``route_6.rst``) was the first routed layout and the first full sign-off run. It found the
  flow's extraction unannotated and the Metal5 estimate at half the extracted capacitance, which led
  to the fitted wire values at global route and the ECO stage.
- Run 7 (``route_7.rst``) is the frozen RTL with 5 slots, the smaller mesh fetch and the new stages.
- Run 8 (``route_8.rst``) took run 7's filled database through the ECO in two rounds (RTL f32a34d,
  flow 56d9234): SRAM output and long-wire buffers, then resizing on extracted wires. It met setup,
  hold, slew and capacitance at sign-off; LVS found one short that the GDS's metal does not show.
- Run 9 (``route_9.rst``) rebuilt run 8 from an empty build folder with the same figures at every stage,
  traced its LVS short to Magic's reading of facing via cuts at the minimum spacing, rerouted that net
  in the new stage ``5_6_reroute`` and gave SIGNOFF PASS.
- Run 10 (``route_10.rst``) ran ``make signoff`` in one go from a clean clone with the outline fixed in
  the flow settings. Every stage equalled run 9, and it gave SIGNOFF PASS with every own check passing.
- Run 11 (``route_11.rst``) is the release run. ``make signoff`` from a clean clone also built the
  hand-off set, every stage equalled run 10, and it gave SIGNOFF PASS. The hand-off check and
  ``signoff run --release`` passed on its database at commit b027010.
- Run 12 (``eco_12.rst``) is the release run of release 1.1. ``make signoff`` from a clean clone rebuilt
  release 1.0 with every stage equal to run 11, then built the functional ECO (variant ``eco1``) on its
  final database: 4 cells added, none moved, 11 nets rerouted. Both configurations gave SIGNOFF PASS
  with every own check, and ``signoff run --release`` passed on release 1.1.
- Run 13 (``tree_13.rst``) built release 1.1's function with the clock tree planned by level and shared
  macro tie cells: 24.82 mW against 36.09, clock network 6.54 mW against 17.61. The clock-tree trials
  that chose the plan are in the same record.
- Run 14 (``gating_14.rst``) added the 28 new clock gates and was stopped after its clock-tree stage,
  whose gated branches spread over 1.67 ns and broke the fanout limit. The record gives the trials of
  the fanout split and branch balance that followed.
- Run 15 (``past_15.rst``) rebuilt release 1.1, and release 1.0 before it, from commit 5fa42dc with
  ``make past-release``: both gave SIGNOFF PASS with run 12's figures, and every hand-off file but the
  GDS and SPEF has run 12's sha256.
- Run 16 (``route_16.rst``) built the gated layout to GDS: 20.66 mW, clock network 5.34 mW. It had pins
  moved from release 1.1's places and one antenna violation left by the ECO stage, both fixed in the
  flow after it.
- Run 18 (``route_18.rst``) is the release run of release 1.2: ``make signoff`` from a clean clone gave
  SIGNOFF PASS with 20.59 mW and 5.28 mW of clock, with the pins of release 1.1 and no antenna
  violation. Run 19 repeated it from a clean clone of 9dedc68, byte for byte, with SIGNOFF PASS and
  every own check (same record).
- ``make balance-chains`` on the data of run 19 gives the balancing chains of the clock tree at the
  three corners (``chains_19.txt``): 11 chains of 25 buffers, which add 0.346 ns to the mean insertion
  at the slow corner and draw 57.9 uW.
- Run 20 (``spares_22.rst``) built release 1.3's layout with 69 spare groups in the working folder:
  the mean insertion within 0.015 ns of release 1.2's at the clock-tree stage, SIGNOFF PASS in its
  ``--record`` run with 21.37 mW. The metal-only readiness trial ran on its final database
  (``trial_20.rst``).
- Run 21 (``past_21.rst``) rebuilt release 1.2 from commit 9dedc68 with ``make past-release``: SIGNOFF
  PASS with run 19's figures and byte-identical stage databases.
- Run 22 (``spares_22.rst``) is the release run of release 1.3: ``make signoff`` from a clean clone gave
  SIGNOFF PASS with every own check, byte for byte run 20's layout, and ``signoff run --release``
  passed.
- Run 23 (``stages_23.rst``) built release 1.4's layout in the working folder. The new stage table found
  the tap cache and write buffer stages up to 0.97 ns past 90% of the period after ordinary setup
  repair, and the insertion guard stopped the first tree 0.47 ns early. With the stage-rule repair pass
  and the root buffers it went to GDS, every stage within the limit, and its ``--record`` run gave
  SIGNOFF PASS.
- Run 24 (``stages_23.rst``) is the release run of release 1.4: ``make signoff`` from a clean clone
  gave SIGNOFF PASS with every own check, byte for byte run 23's layout, and ``signoff run --release``
  on run 23's database passed.
