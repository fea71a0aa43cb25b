Frozen RTL to GDS
=================

This run took the frozen RTL (commit f32a34d: 5 slots and a 2-entry queue in each tap cache, the
word-a select, the mesh fetch that forms V one column ahead) through the whole flow, with the fitted
wire values at global route and the ECO stage of run 6. Stages ran at 4 threads, detailed routing and
the ECO at 8.

==========================  ==============  ==============
item                        run 6           run 7
==========================  ==============  ==============
synthesized cells           72,332          45,835
core (um)                   3040.80 x 1898  2855.04 x 1788
placed cells (final)        93,204          57,696
cell area (mm2)             1.46            0.90
flops, clones included      9,825           5,818
flops over 24 loads         283 (1,216      140 (255
before cloning              clones)         clones)
worst 100 um tile           0.641           0.609
==========================  ==============  ==============

=====================================  =================  =================
point                                  slow setup / hold  fast setup / hold
=====================================  =================  =================
detailed placement                     -0.115 / n.a.      n.a. / n.a.
cloning                                +0.015 / n.a.      n.a. / n.a.
after post-tree repair                 -0.041 / +0.013    +4.158 / -0.012
global route, fitted values, repaired  +0.137 / +0.031    +4.421 / +0.012
ECO, extracted, before repair          -0.461 / -0.056    +4.566 / -0.056
ECO, extracted, after rerouting        -0.156 / +0.029    +4.566 / -0.036
sign-off after the ECO                 -0.156 / met       met / -0.036
=====================================  =================  =================

- Global route had no overflow. Before its repair, the fitted wire values read setup -0.597 ns, where
  the platform's values had read -0.10 ns on run 6, so the repair now works on misses that extraction
  confirms. Detailed routing went from 14,693 violations to 0, with no antenna violation.
- The ECO inserted 8 buffers and 308 hold buffers and resized 28 cells, then routed the block again to 0
  violations and 0 antenna violations. Its own extraction and sign-off agree on setup to the picosecond.

Sign-off
--------

``signoff run`` passed lock, design, size, bench, structure, crossings, antenna, placement, coverage,
parasitics, corners, grid, clocks, constrained, exceptions, sdc, gatesim, macros, power, equiv, ir,
mutants, rtl and lvs. It failed these::

    FAIL  electrical   slew/func/slow: 4 pins over; worst _155078_/B1 2.948 ns (at most 2.507)
                       capacitance/func/slow: 23 pins over; worst u_mesh.u_macro/A_DOUT[57] 90.6 fF (at most 64)
    FAIL  slack        setup/func/slow: -0.15615 ns, u_tap_left.u_odd.xa_word0[2] to u_tap_left.u_odd.tag_word[11];
                       13 of 12028 endpoints miss, by 1.184 ns in all
                       hold/func/fast: -0.035885 ns, u_tap_left.u_even.din[4] to u_band_left_odd.u_macro/A_DIN[4]
    FAIL  routing      rules/Min_Area/Metal2: 7653, Metal3: 1656, Metal4: 551; Metal_Spacing/Metal2: 8

The routing markers come from the ECO stage, which wrote its database after its closing extraction and so
lost the router's patches. The stage now writes the database first. The SRAM output pins drive their
pin-edge registers over more wire than the macros' 64 fF limit allows, and the 4 slew pins are long
nets from the tap-fetch request logic. The DRC deck was still running when the session ended.

Own checks on the final database: stage table passed (worst stage 3-4 of right1 at 9.810 ns against
10.584 ns; the SRAM reads, left aside, reach 11.222 ns), clock report passed, chain check and scan shift
simulation passed (727 or 728 flops a chain), four-state check passed, and the fanout check failed on
two flops with 26 and 25 loads (``u_tap_left.tap1_wy[0]``, ``u_tap_right.last_lane[44]``), which later
repairs put over the 24 that the cloning stage had left.

A second ECO round on the run-7 database repaired the same endpoints and routed the block again, but
setup came out at -0.457 ns (TNS -2.20 ns) against -0.156 ns before it, because the full reroute moves
every wire and its coupling again. The flow keeps one round. Closing the last endpoints needs a repair
that keeps the other wires, which the router's rejection of the kept SRAM and block pin wires
(DRT-1010) has blocked so far.

.. image:: route_7.png
