Runs
====

Every run below was made with ``make place-detail`` at 4 threads on the commit named. WNS and TNS are
setup at the slow corner (1.08 V, 125 C) in mode ``func`` with ideal clocks and placement parasitics.
Hold is not repaired before the clock tree. Overflow is the placer's routing estimate, not a global
route. Runs 4 and 5 are timed with propagated clocks and global-route parasitics, and its overflow is the global
router's. No run has finished detailed routing, so there is no DRC count yet.

===  =======  ==============  ========  =========  ============  ========  ===  ====  =======
run  commit   stage           WNS (ns)  TNS (ns)   hold (ns)     overflow  DRC  mm2   cells
===  =======  ==============  ========  =========  ============  ========  ===  ====  =======
1    7729e62  detailed place  -16.655   -20,234    -0.65 slow    22.0%     n/a  1.21  85,020
2    3a223b0  detailed place  -0.189    -1.0       not repaired  21.6%     n/a  1.20  83,745
3    cd7b71d  detailed place  -0.081    -0.605     not repaired  22.5%     n/a  1.23  85,885
4    3a223b0  global route    -0.390    -2.07      -0.112        0         n/a  n/a   n/a
5    cd7b71d  global route    -0.091    -0.45      -0.018 fast   0         n/a  n/a   n/a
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
