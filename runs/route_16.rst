Gated layout with the balanced tree
===================================

Run 16 was ``make signoff`` from a clean clone of commit 4de7623 (28 new clock gates, tree with fanout
split and branch balance, gate clusters within 150 um), at 4 and 8 threads with ``SIGNOFF_JOBS=6``,
alongside the rebuild of release 1.1. Its clock-tree stage equalled trial g5 of ``gating_14.rst``. We
stopped its own ``make signoff`` once the hand-off abstract showed moved pins, and ran ``signoff run
--record`` on its final database instead, for the figures.

=============================  =====================  =====================  =====================
figure                         release 1.1 (run 12)   tree only (run 13)     gated (run 16)
=============================  =====================  =====================  =====================
power                          36.09 mW               24.82 mW               20.66 mW
clock network                  17.61 mW               6.54 mW                5.34 mW
flops                          12.02 mW               11.76 mW               8.93 mW
combinational                  5.02 mW                5.07 mW                4.95 mW
setup, slow                    +0.147 ns              +0.253 ns              +0.089 ns
hold, fast / slow              +0.049 / +0.257 ns     +0.056 / +0.217 ns     +0.049 / +0.142 ns
shift setup, slow              +14.596 ns             +14.729 ns             +13.752 ns
placed cells                   59,813                 57,879                 54,452
cell area                      931,435 um2            864,812 um2            847,735 um2
mean insertion, slow           3.367 ns               3.196 ns               3.818 ns
spread, slow                   0.422 ns               0.631 ns               0.463 ns
=============================  =====================  =====================  =====================

The gates saved 4.16 mW against run 13, close to the 3.7 mW in flops and about 1 mW in their leaves that
the specification expected. The power goals of release 1.2 (25.0 mW, 8.0 mW of clock) are met with
4.3 mW and 2.7 mW to spare.

::

    SIGNOFF FAIL szeged_rect (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, record
        fail nets: 1 nets break an antenna rule: net7204 on Metal3 at fanout7179/A (ratio 533.87, at most 200.00)

Two faults of the flow came out of this run:

- Pins. ``compare_pins.py`` against release 1.1's abstract found 55 of the 77 signal pins in other
  places, within their edge and channel. ``place_pins`` orders pins by wirelength after global placement,
  and the new netlist changed that order. The floorplan now places every pin from ``flow/pins.tcl``,
  written from release 1.1's abstract, and global placement no longer moves them (commit 7668881).
- Antennas. The second ECO round found 7 antenna violations, and its single repair round left one. The
  reroute stage had no facing cuts to route, so it kept the database without a check. The ECO stage now
  repairs in up to three rounds and stops on a violation left, and the reroute stage checks in that
  branch too (commit 1ed440c).

Both faults change the layout, so run 16 is not a release candidate. The function checks passed on the
gated RTL: bench 15 of 15 items, coverage, gate-level runs 24 of 24, mutants 28 of 30 and 18 of 20 with
the survivors 12, 19, 92 and 98, and the five gate-check faults each failed the bench. The kit's extra
DRC rules were started on its GDS and stopped with the run.
