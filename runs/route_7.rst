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
lost the router's patches. The stage now writes the database first. Rerun from the same filled
database with that script, the ECO gave the same timing to the picosecond (setup -0.156 ns, hold
-0.036 ns) and sign-off's routing check then passed with no marker, as did antenna, placement,
parasitics, corners and clocks; electrical and slack failed as listed above. The SRAM output pins drive their
pin-edge registers over more wire than the macros' 64 fF limit allows, and the 4 slew pins are long
nets from the tap-fetch request logic. The DRC deck was still running when the session ended.

Own checks on the final database: stage table passed (worst stage 3-4 of right1 at 9.810 ns against
10.584 ns; the SRAM reads, left aside, reach 11.222 ns), clock report passed, chain check and scan shift
simulation passed (727 or 728 flops a chain), four-state check passed, and the fanout check failed on
two flops with 26 and 25 loads (``u_tap_left.tap1_wy[0]``, ``u_tap_right.last_lane[44]``), which later
repairs put over the 24 that the cloning stage had left.

Stage table of the final database (``make stage-table``, slow corner, extracted SPEF), in ns::

    stage       unit        ends    data  setup   delay   limit   slack  status
    2-3         left0         74   4.871  0.355   5.226  10.584   5.358  ok
    2-3         left1         74   5.456  0.364   5.820  10.584   4.764  ok
    2-3         right0        75   4.440  0.362   4.802  10.584   5.782  ok
    2-3         right1        89   5.089  0.359   5.448  10.584   5.136  ok
    3-4         left0         51   8.980  0.355   9.336  10.584   1.248  ok
    3-4         left1         51   8.271  0.354   8.625  10.584   1.959  ok
    3-4         right0        52   8.406  0.327   8.733  10.584   1.851  ok
    3-4         right1        52   9.479  0.331   9.810  10.584   0.774  ok
    row to 3-4  left0         42   5.318  0.353   5.670  10.584   4.914  ok
    row to 3-4  left1         42   5.788  0.333   6.121  10.584   4.463  ok
    row to 3-4  right0        42   5.479  0.360   5.839  10.584   4.745  ok
    row to 3-4  right1        42   5.378  0.337   5.715  10.584   4.869  ok
    11-12       left0          9   8.314  0.619   8.933  10.584   1.651  ok
    11-12       left1          9   7.657  0.327   7.984  10.584   2.600  ok
    11-12       right0         9   8.374  0.565   8.939  10.584   1.645  ok
    11-12       right1         9   7.698  0.328   8.025  10.584   2.559  ok
    12-13       left0          8   1.538  0.497   2.035  10.584   8.549  ok
    12-13       left1          8   1.623  0.463   2.087  10.584   8.497  ok
    12-13       right0         8   1.531  0.487   2.018  10.584   8.566  ok
    12-13       right1         8   2.920  0.693   3.613  10.584   6.971  ok
    sram read   left_even     64  10.164  0.359  10.522  10.584   0.062  left a
    sram read   left_odd      64  10.130  0.360  10.490  10.584   0.094  left a
    sram read   right_even    64  10.790  0.356  11.146  10.584  -0.562  left a
    sram read   right_odd     64  10.866  0.356  11.222  10.584  -0.638  left a
    sram read   mesh          64   7.218  0.331   7.549  10.584   3.035  left a

Clock report at the slow corner (``make clock-report``), in ns::

    group                        registers      min     mean      max   spread  vs mean
    all registers                  5818    2.938    3.179    3.414    0.476
    branch u_gate_config.u_cell     204    2.938    2.970    2.998    0.060   -0.209
    branch u_gate_line.u_cell      3980    2.994    3.142    3.241    0.247   -0.037
    branch u_gate_mesh.u_cell       259    3.040    3.167    3.192    0.152   -0.012
    branch u_gate_write.u_cell      112    3.351    3.363    3.373    0.022   +0.184
    branch ungated                 1263    3.163    3.316    3.414    0.252   +0.137
    input register u_input           20    3.301    3.333    3.368    0.067   +0.154
    output register u_output         39    3.209    3.336    3.364    0.155   +0.157
    macro                           A_CLK registers     mean   offset
    u_band_left_even.u_macro        3.331        70    3.293   +0.038
    u_band_left_odd.u_macro         3.326        70    3.313   +0.013
    u_band_right_even.u_macro       3.408        70    3.327   +0.081

A second ECO round on the run-7 database repaired the same endpoints and routed the block again, but
setup came out at -0.457 ns (TNS -2.20 ns) against -0.156 ns before it, because the full reroute moves
every wire and its coupling again. The flow keeps one round. Closing the last endpoints needs a repair
that keeps the other wires, which the router's rejection of the kept SRAM and block pin wires
(DRT-1010) has blocked so far.

.. image:: route_7.png
