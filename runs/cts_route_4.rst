Clock tree and global route
===========================

This run took the run-2 placement (commit 3a223b0, L = 13) through the new stages: clock tree, post-tree
repair, global route with antenna repair and detailed route. It was made on that database because the
stages were written while run 3 was being placed, and it tells how the tree and the routing behave at
full size. Timing is at the slow corner in mode ``func`` with propagated clocks.

=====================================  =================  =================
point                                  slow setup / hold  fast setup / hold
=====================================  =================  =================
after the tree, SDC read again         -0.652 / -0.853    +4.520 / -0.364
after post-tree repair                 -0.026 / +0.028    +4.491 / +0.016
global route, before repair            -0.951 / -0.464    +4.783 / -0.198
global route, after repair             -0.390 / -0.112    +4.776 / -0.051
=====================================  =================  =================

- The tree builder put the five macros and the four gates on one delayed branch, 0.27 to 0.49 ns after
  the registers that exchange data with the macros, and two A_CLK pins broke their 0.38 ns slew limit.
  The stage now feeds each macro from one level above the leaf net of its wrapper's registers through a
  buffer halfway to the pin. The macros then arrive within -0.013 to +0.100 ns of their registers.
- Register arrival at global route spans 3.387 to 3.892 ns (mean 3.587 ns) at the slow corner and 1.559
  to 1.881 ns at the fast one. ``report_clock_skew`` gives 2.96 ns, but that figure is the enable check of
  the line clock gate, not skew between registers.
- Post-tree repair added 1,221 hold buffers and global-route repair 165 more.
- Global route with 0.65, 0.5 and 0.15 layer adjustments on Metal2, Metal3 and above has no overflow.
  Usage is 48.6% on Metal2, 44.8% on Metal3 and 16.5% on Metal4 and Metal5. Antenna repair ended clean.

The worst path at global route runs from the mesh fetch read port into the interpolated displacement
register of a coordinate unit::

    Startpoint: u_mesh_fetch.v_right_dy0[1]$_DFFE_PN0P_
    Endpoint: u_coord_right0.dy[15]$_DFFE_PN0P_

That register no longer exists in the current RTL, whose stage 3 keeps the source point in carry-save
form (4.4 ns at unit level), so the next run of these stages on run 3 is expected to move the worst path.

Detailed routing started at -0.390 ns, slightly past the intended -0.3 ns, because overflow was 0 and
TNS only -2.07 ns. It went from 22,081 violations after the first pass to 4,291 after the second. Fill,
the final views, GDS, the own checks after routing and the full sign-off run were not reached in this run.
