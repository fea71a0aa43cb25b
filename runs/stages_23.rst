Release 1.4
===========

Release 1.4 mends the tap caches and the line period of release 1.3 and holds every register stage of
the block to the 90% rule. The sixth slot adds a 64-bit word and its tag to each of the four caches, so
the block was laid out again from synthesis.
Run 23 built it in the working folder, and run 24 built and signed it off from a clean clone.

Run 23
------

Run 23 started from synthesis at commit 3bc354e's RTL. Its first pass through the flow stopped twice,
and each stop changed the flow before the run went on.

The stage table
~~~~~~~~~~~~~~~

The new stage table (every register of the block in a group) read the placed database of the first
pass, after ordinary setup repair on ideal clocks::

    6 tags and queue           u_tap_left     348  11.122  0.356  11.478  10.584  -0.894  over
    6 read issue               u_tap_left      98  10.687  0.720  11.407  10.584  -0.823  over
    11 tap select              u_tap_right     87  10.704  0.372  11.076  10.584  -0.492  over
    write buffer               u_tap_left     255  11.184  0.372  11.556  10.584  -0.972  over

These paths pass setup at 11.76 ns with uncertainty and derate, but not the rule. A pass with
``set_max_delay -ignore_clock_latency`` on every register pair repaired them (-0.972 to +0.080 ns to the
limit, 185 cells resized and 19 buffers), but the exception could not be taken off again:
``unset_path_exceptions`` on 6,061 launch and 6,805 end pins ran past ten minutes and 23 GB, and was
stopped. The pass in ``flow/stage_rule.tcl`` times the block on an ideal clock of 90% of the period
without uncertainty, with the SRAM reads false for setup, and reads the constraints again. On the clock
tree database the round trip left WNS, TNS and the worst hold exactly as before (-0.43 ns, -11.72 ns,
-0.78 ns before repair). The pass now runs after every setup repair from detailed placement to the
ECO rounds:

====================  ===================  ===================
stage                 worst before pass    worst after pass
====================  ===================  ===================
detailed placement    -0.826               +0.070 (margin 0.2)
clock tree            -0.479               +0.063 (margin 0.2)
global route          -0.287               +0.172 (margin 0.2)
ECO round 1           -0.201               +0.304 (margin 0.3)
ECO round 2           -0.264               +0.300 (margin 0.3)
====================  ===================  ===================

Figures are slack in ns to 90% of the period in the pass's own timing. The stages left under the
margin at detailed placement and the clock tree are input ports into ``u_input``, which the rule does
not cover.

Clock insertion
~~~~~~~~~~~~~~~

The second pass stopped at the insertion check of the clock-tree stage::

    mean insertion FAIL: 3.279 ns against 3.746 ns, -0.467 ns, tolerance 0.100 ns
    mean insertion FAIL: 2.190 ns against 2.492 ns, -0.302 ns, tolerance 0.100 ns
    mean insertion FAIL: 1.560 ns against 1.773 ns, -0.213 ns, tolerance 0.100 ns

The tree was balanced (spread 0.519 ns at the slow corner), but the line gate's registers were only
0.090 ns early against the free branch and got one delay buffer, where release 1.2 and 1.3 needed
chains of 25 to 33. The whole tree was earlier, by amounts in the ratio of cell delays at the three
corners. The clock-tree stage now adds buf_4 stages between the ``clk`` port and the root until the
register mean reaches release 1.2's 3.746 ns. Five were added::

    Root delay: 5 buffers, register mean 3.738 ns against 3.746 ns
    mean insertion PASS: 3.732 ns against 3.746 ns, -0.014 ns, tolerance 0.100 ns
    mean insertion PASS: 2.475 ns against 2.492 ns, -0.017 ns, tolerance 0.100 ns
    mean insertion PASS: 1.763 ns against 1.773 ns, -0.010 ns, tolerance 0.100 ns

Result
~~~~~~

The run went on to GDS (151 minutes, beside the clean clone of run 24 and a rebuild of release 1.3
that was stopped to free the cores). On the final database, with the slow SPEF of the hand-off views,
every group meets the rule::

    6 tags and queue      u_tap_right   10.506  slack 0.078   xa_word1[5] -> tag_row[27]
    11 tap select         u_tap_left    10.504  slack 0.080   last_lane[44] -> tap0_p11[7]
    write buffer          u_tap_left    10.572  slack 0.012   u_odd.xa_word0[2] -> buffer_head (clone)
    STAGE TABLE PASS

The SRAM reads, left aside, reach 11.164 ns (right even). The spare stage found 73 tiles with logic
(69 in release 1.3), so 1,533 spares and ties, 2.65% of the 57,772 placed cells and 2.45% of the area.
The chains hold 6,335 flops, 791 or 792 a chain.

``signoff run --record`` on the final database (53 minutes, ``-j 6``) gave::

    PASS  slack        39 of 39 items passed, 616 s
    PASS  gatesim      24 of 24 items passed, 1789 s
    PASS  lvs          11 of 11 items passed, 2743 s
    PASS  drc          3 of 3 items passed, 2869 s
    PASS  mutants      2 of 2 items passed, 3032 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS szeged_rect: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks passed on the same database, except the hand-off check's manifest item, which found the
working tree changed against its commit, as it must in a working folder. The balancing-chain and power
reports read the record run's output.

=============================  ===============  ===============
figure                         release 1.3      run 23
=============================  ===============  ===============
setup, slow                    +0.089 ns        +0.284 ns
hold, slow / typical / fast    +0.180 / +0.125  +0.135 / +0.086
                               / +0.053 ns      / +0.029 ns
shift setup, slow              +13.33 ns        +14.16 ns
power, clock network           21.37, 5.57 mW   21.50, 5.54 mW
placed cells, cell area        56,106, 870,943  57,772, 908,466
synthesized cells (ABC bufs)   84,235           87,510
worst stage (old table)        8.770 ns         8.908 ns (4 source point)
worst stage (every register)   not measured     10.572 ns (write buffer)
mean insertion, slow/typ/fast  3.676/2.271/     3.618/2.240/
                               1.486 ns         1.479 ns
IR drop                        0.081%           0.053%
chains                         744 or 745       791 or 792
=============================  ===============  ===============

Not run on this layout: the kit's extra DRC rules (started on run 23's GDS after the hand-off and not
finished when the release was declared), the readiness trial of the spares, and a comparison of the abstract's antenna figures with release 1.3's.
A rebuild of release 1.3 for that comparison was started and stopped at detailed routing to free the
cores for runs 23 and 24.


Run 24
------

Run 24 was ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 2bff35a with an empty build
folder, fast-forwarded to 95c2938 before its hand-off step. That commit adds the recorded figures of run
23 and documents, and no input of a flow stage. It took 235 minutes beside run 23's sign-off runs and
CI, and exited with status 0::

    PASS  faults       5 of 5 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS szeged_rect: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed: floorplan, scan shift, stage table, clock report at three corners, facing cuts,
hand-off check (manifest of 95c2938, models within 0.0054 ns of flat timing), four-state, macro clocks,
power report, spare check, balancing chains, fanout and chains. Every stage database, the netlists, the
abstract, the timing models and the SDC files equal run 23's byte for byte. The GDS and the SPEF files
equal run 23's without their date fields (the GDS compared record by record without the BGNLIB and
BGNSTR dates). The hand-off manifest is ``runs/release_1.4_manifest.txt``.

``signoff run --release`` on run 23's database gave SIGNOFF PASS (31 checks, record among them) with
``signoff/pending`` empty, in 63 minutes beside run 24.
