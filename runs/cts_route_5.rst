Clock tree and global route on the current RTL
==============================================

This run took the run-3 placement (commit cd7b71d, L = 14) through the clock tree, post-tree repair and
global route with the stage scripts of run 4, at 8 threads. Timing is in mode ``func`` with propagated
clocks.

=====================================  =================  =================
point                                  slow setup / hold  fast setup / hold
=====================================  =================  =================
after post-tree repair                 -0.007 / +0.049    +3.928 / +0.018
global route, after repair             -0.091 / +0.027    +4.359 / -0.018
=====================================  =================  =================

- Global route has no overflow, and antenna repair ended with 0 violations after four rounds.
- Register arrival at global route spans 3.576 to 4.011 ns (mean 3.767 ns, spread 0.435 ns) at the slow
  corner and 1.674 to 1.890 ns (spread 0.216 ns) at the fast one.
- The worst setup path now ends at a pin-edge register of a band macro, from a slot register of the tap
  fetch (``u_tap_left.u_odd.slot_data[39]`` to ``u_band_left_odd.dout[47]``). The displacement path of
  run 4 is gone, as the carry-save stage 3 predicted.
- Stage times: tree 1:11, post-tree repair 2:41, global route 4:55, at 1.1 to 2.2 GB.

Compared with run 4 the setup miss at global route fell from -0.390 to -0.091 ns and the slow-corner
hold miss is gone. A fast-corner hold miss of -0.018 ns (TNS -0.10 ns) is left. Detailed routing,
fill, GDS and the sign-off run were not started in this run.
