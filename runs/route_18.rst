Release 1.2
===========

Run 18 was ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 1ed440c with an empty build
folder, fast-forwarded to b85bb01 (which adds the power goals to the sign-off configuration) during its
global route, so that every flow stage ran on the inputs of both commits. It took 89 minutes, alongside
other runs. Its flow is that of run 16 with the pins placed from release 1.1's abstract and the ECO
stage's antenna repair in up to three rounds. A run from commit 7668881 (pins only) was stopped in
its clock-tree repair in favour of this one.

Beside it, ``signoff run --record`` on the same final database gave SIGNOFF PASS (30 checks, record not
applicable while it records) and wrote ``runs/signoff.csv`` before the make's own sign-off run reached
its record check:

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 63 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS szeged_rect: 31 passed; not applicable: frozen, rebuilt, levels

``runs/route_18_signoff.txt`` lists every check line and the verdict of each own check.

=============================  =====================  =====================  =====================
figure                         release 1.1 (run 12)   run 16                 run 18
=============================  =====================  =====================  =====================
power                          36.09 mW               20.66 mW               20.59 mW
clock network                  17.61 mW               5.34 mW                5.28 mW
flops                          12.02 mW               8.93 mW                8.92 mW
setup, slow                    +0.147 ns              +0.089 ns              +0.118 ns
hold, fast / slow              +0.049 / +0.257 ns     +0.049 / +0.142 ns     +0.057 / +0.175 ns
shift setup, slow              +14.596 ns             +13.752 ns             +14.078 ns
placed cells                   59,813                 54,452                 54,446
cell area                      931,435 um2            847,735 um2            847,621 um2
antenna                        passed                 1 violation            passed
pins as release 1.1's          yes                    55 of 77 moved         yes
=============================  =====================  =====================  =====================

Own checks: fanout (worst 24 of 24), chains, macro clocks on the clock-tree and final databases, floorplan,
scan shift (727 or 728 flops a chain), stage table (worst 3-4 left1 at 8.847 ns of 10.584), clock
report at three corners, facing cuts, hand-off check and four-state check passed. The power report
failed::

    POWER REPORT FAIL: gate u_tap_left.u_even.g_slot[0].u_gate.u_cell has no activity entry u_tap_left.u_even.g_slot[0].u_gate.u_cell.GCLK

The activity file escapes the brackets of the new gates' names for Tcl, and the script compared them
with the bare names of its other tables. After the fix (commit 9dedc68) the report passes on run 18's
sign-off output, with its totals equal to the sign-off's figures.

Clock tree before and after, from ``scripts/clock_report.tcl`` at the slow corner on the extracted
wires (the tree by level is in the report):

=====================  ==============================  ==============================
figure                 release 1.1                     release 1.2
=====================  ==============================  ==============================
tree cells             1,758: 1,480 buf_16, 43 buf_8,  1,458: 818 buf_8, 554 buf_2,
                       231 inverters, 4 gates          48 buf_4, 6 buf_16, 32 gates
levels from the port   27                              28
clock wire             185 mm                          224 mm
clock network power    17.61 mW                        5.28 mW
mean insertion         3.367 ns slow, 1.458 ns fast    3.683 ns slow, 1.483 ns fast
spread                 0.422 ns slow, 0.183 ns fast    0.427 ns slow, 0.149 ns fast
=====================  ==============================  ==============================

The picture ``runs/clock_18.png`` shows the routed clock nets (green free-running, yellow the line
gate, cyan the 20 slot gates in the channels beside the band macros, magenta the other gates).

``make compare-pins`` against the abstract of run 15's rebuild of release 1.1 found every pin equal in
name, direction, use, layer and shape, and 20 antenna figures of 17 pins changed (integration notes,
Release 1.2).

``signoff run --release`` on run 18's database, with ``signoff/pending`` empty, gave SIGNOFF PASS
(31 checks; frozen, rebuilt and levels not applicable).

Run 19 was ``make signoff SIGNOFF_JOBS=10`` from a clean clone of commit 9dedc68 with an empty build
folder. Every stage database and timing view equalled run 18's byte for byte, the hand-off files but
GDS and SPEF had run 18's sha256, and the GDS and SPEF files equalled run 18's without their date
fields. Its sign-off run compared its figures with the committed ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS szeged_rect: 31 passed; not applicable: frozen, rebuilt, levels

and every own check passed, the power report included.

Not finished when the release was declared: the kit's extra DRC rules (``make drc-extra``, started on
run 18's GDS, which is run 19's layout).

Extra DRC rules
---------------

The rules ran after the release was declared, in a clean clone of 9dedc68 on run 19's GDS, with
``make drc-extra SIGNOFF_JOBS=6``. They passed in 10,919 s (3.0 hours)::

    PASS  drc          3 of 3 items passed, 10919 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

With ``-j 2`` the sign-off runs the kit's extra deck as one single-threaded job, and the earlier attempts
on runs 16 and 18 had not finished within their sessions. With six jobs it splits the deck into six
parts, of which the longest took 2 hours 53 minutes.
