Runs
====

Every run below was made with ``make place-detail`` at 4 threads on the commit named. WNS and TNS are
setup at the slow corner (1.08 V, 125 C) in mode ``func`` with ideal clocks and placement parasitics.
Hold is not repaired before the clock tree. Overflow is the placer's routing estimate, not a global
route. No run has been routed yet, so the DRC count is not available.

=====  =======  ===============  ========  ===========  ==============  ==========  ====  ==========  ============
run    commit   stage reached    WNS (ns)  TNS (ns)     hold (ns)       overflow    DRC   area (mm2)  placed cells
=====  =======  ===============  ========  ===========  ==============  ==========  ====  ==========  ============
1      7729e62  detailed place   -16.655   -20,234      -0.65 / -0.27   22% tiles   n/a   1.209       85,020
2      3a223b0  detailed place   -0.189    -1.0         not repaired    21.6% tiles n/a   1.198       83,745
=====  =======  ===============  ========  ===========  ==============  ==========  ====  ==========  ============

- Run 1 is described in ``placement_1.rst``. The tap-fetch request path was 25 ns deep.
- Run 2 is described in ``placement_2.rst``. The request path was rewritten as parallel logic and the
  placement stage repairs setup after the electrical repair.
