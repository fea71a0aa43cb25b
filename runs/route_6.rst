First routed layout and full sign-off run
=========================================

This run took the RTL of commit cd7b71d through the whole flow for the first time, at 4 threads and 8 for
detailed routing. Two flow changes came first. The cloning stage now runs ahead of the clock tree, so the
tree clocks the clones and the post-tree hold repair covers the restitched chains. Clones also take only
reset and scan-enable leaves that still have room under the Liberty fanout limit of 8.

=====================================  =================  =================
point                                  slow setup / hold  fast setup / hold
=====================================  =================  =================
detailed placement                     -0.081 / n.a.      n.a. / n.a.
cloning, 283 flops into 1,216 clones   -0.039 / n.a.      n.a. / n.a.
after post-tree repair                 -0.038 / +0.052    +4.057 / +0.019
global route, after repair             -0.103 / +0.046    +4.382 / +0.003
sign-off, routed (no ECO)              -1.605 / met       met / -0.054
ECO, own extraction before repair      -1.605 / -0.115    +4.735 / -0.124
sign-off after the ECO                 -0.605 / -0.023    met / -0.033
=====================================  =================  =================

- The leaf rule cut the cloning stage's repair buffers from 4,805 to 3,825 and its worst 100 um tile
  from 0.704 to 0.641, under the limit of 0.65. ``make check-floorplan`` on the cloned database passes.
- Global route had no overflow. Detailed routing went from 24,712 violations to 0 in five iterations
  (about 20 minutes), antenna repair left one net, and a second routing pass ended at 0 violations.

Sign-off on the routed layout
-----------------------------

``signoff run`` on the routed database passed lock, design, size, bench, structure, crossings,
coverage, placement, parasitics, corners, grid, clocks, constrained, exceptions, sdc, macros, gatesim
(24 of 24), routing, equiv, power, ir and lvs. It failed these::

    FAIL  antenna      _098131_ on Metal3 at fanout4002/A (ratio 392.95, at most 200.00)
    FAIL  electrical   slew/func/slow: 36 pins over; worst u_tap_right.u_even.addr[3]/D 3.532 ns (at most 2.507)
    FAIL  slack        setup/func/slow: -1.6046 ns, u_tap_right.u_even.xa_word1[4] to u_tap_right.u_even.addr[5];
                       477 of 20042 endpoints miss, by 194.7 ns in all
                       hold/func/fast: -0.05411 ns, 147 endpoints

Mutants were at 23 of 30 on this RTL, as listed. The DRC deck ran for more than two hours on this
GDS; its partitions that had finished by the end of the session found 0 errors.

Diagnosis
---------

The flow's own figures after routing had read setup +0.874 ns. OpenRCX had filled the database, but its
result reached the timer only through a SPEF written and read back, so every post-route figure of the
flow had run on pin capacitance alone. The extraction stage now writes the SPEF, reads a copy per
corner with the capacitance scaled by 1.12 and 0.88, and stops on any loaded driver left unannotated.
Its worst setup path then equals sign-off's to the picosecond.

The failing paths end at the pin-edge address registers of the band macros, from the request logic of
the tap fetch in the centre. One such net is 920 um long and driven by an ``o21ai_1``. Global route
had estimated it at 88 fF and extraction gives 205 fF, because the platform's layer values give Metal5
half the capacitance that extraction finds (``make rc-correlation``: 0.086 fF/um against a fitted
0.175 fF/um). Repair at global route therefore worked against an optimistic estimate.

Fix
---

- Global route now uses the fitted layer values (``flow/rc.tcl``) and repairs setup with a 0.2 ns
  margin.
- An ECO stage repairs slew, setup and hold on the extracted wires of both corners. A second detailed
  route over the kept wires failed twice (DRT-1010 on the off-grid SRAM and block pins, then DRT-0206),
  so the stage removes every signal wire and routes the block again from a new global route.

On this database the ECO took setup from -1.605 to -0.605 ns, but 34 slew and 29 capacitance misses
stayed. They are on the shared D nets of cloned flop families, which span the die, and on the same long
address nets, where the resizer found no buffered tree on extracted wires (RSZ-0075). The ECO's
reroute also left 6 antenna nets, and sign-off's routing check found 15,317 minimum-area and 9 spacing
markers on Metal2. The ECO stage had written its database after its closing extraction, which drops the
router's patches. It now writes the database first. The run ended there, because the smaller RTL of run 7 was ready.

.. image:: route_6.png
