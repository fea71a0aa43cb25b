Release run
===========

Run 11 signs off release 1.0. It was built from a fresh clone of commit 51f8178 with an empty build
folder by one command, ``make signoff SIGNOFF_JOBS=10``, at the pinned 4 threads for the stages and 8
for routing and the ECO rounds. Against run 10 the commit adds the hand-off set (``make handoff``, which
``make signoff`` now builds), the clock report at the typical corner on the extracted views, and two
summary lines at the end of each bench run. The command ended with exit status 0 after 1 h 59 min:

============================================  ==========
step                                          minutes
============================================  ==========
synthesis to detailed placement and cloning   6
clock tree, repair, global route              6
detailed route and fill                       17
two ECO rounds, each rerouted and extracted   43
facing-cut reroute                            7
final stage and the three timing views        8
hand-off set                                  5
full ``signoff run`` (-j 10)                  22
own checks                                    5
============================================  ==========

Same layout
-----------

Every stage database from ``1_synth.odb`` to ``6_final.odb``, the final DEF, netlist and SDC, the
abstract LEF and the three Liberty views are byte-identical to run 10's (``cmp``, 24 files). The SPEF
files differ only in their ``*DATE`` line. The GDS differs only in the write times of its library and
structure headers: read record by record with those 215 date fields left out, it gives the sha256 of
runs 9 and 10 (75e6495c...). The figures of the sign-off report are run 10's, and the ``record`` check
passed on the same ``runs/signoff.csv``.

Hand-off set
------------

After the run, the clone was moved to commit b027010, which changes no flow, constraint or hand-off
script, so make rebuilt no stage. ``make handoff`` then wrote the set again so that its manifest names
that commit (``runs/release_1.0_manifest.txt``), and every file but the manifest came out byte-identical
to the one that ``make signoff`` had written. Each stand-alone SDC, read alone in a new session, gave
every port the slack of its mode SDC::

    Stand-alone SDC build/handoff/szeged_rect.func.slow.sdc: worst port slack difference 0.00001 ns
    Stand-alone SDC build/handoff/szeged_rect.func.typ.sdc: worst port slack difference 0.00004 ns
    Stand-alone SDC build/handoff/szeged_rect.shift.fast.sdc: worst port slack difference 0.00002 ns

``make check-handoff`` (added in commit fe7a722, so not among run 11's own checks) passed on the set::

    lef          PASS  build/handoff_check/lef.rpt
    netlist      PASS  build/handoff_check/netlist.rpt
    timing_slow  PASS  build/handoff_check/timing_slow.rpt, worst |diff| in ns: setup 0.000005, hold 0.000005, clock-out-max 0.004374, clock-out-min 0.003763
    timing_typ   PASS  build/handoff_check/timing_typ.rpt, worst |diff| in ns: setup 0.000005, hold 0.000005, clock-out-max 0.004215, clock-out-min 0.003699
    timing_fast  PASS  build/handoff_check/timing_fast.rpt, worst |diff| in ns: setup 0.000005, hold 0.000005, clock-out-max 0.004248, clock-out-min 0.004225
    HANDOFF CHECK PASS

Mean clock arrival, from the hand-off SDC headers and ``make clock-report`` on the same SPEF:

=======  ==========  ============================================
corner   mean        register nearest the mean, early / late
=======  ==========  ============================================
slow     3.3671 ns   3.1987 / 3.5354 ns
typical  2.1378 ns   2.0309 / 2.2447 ns
fast     1.4580 ns   1.3851 / 1.5309 ns
=======  ==========  ============================================

The sign-off report gives the same means (``clock_arrival_clk_func_*``).

Sign-off
--------

.. include:: route_11_signoff.txt
   :literal:

``signoff run --release`` on the same database at commit b027010, with ``signoff/pending`` empty, gave
SIGNOFF PASS in 27 minutes. A release of over 10,000 cells leaves the extra DRC rules out, as the full
run does. Its gate-level runs on the final netlist gave the row counts by band offset and the first-beat
counts that the verification plan (Final netlist) tabulates, equal from all four starts:

.. include:: route_11_release.txt
   :literal:

What was not checked
--------------------

- The kit's density rules, as in every run, because the GDS holds no metal fill.
- The kit's extra DRC rules were not run on run 11's GDS itself. ``make drc-extra`` on run 10's GDS,
  the same layout apart from its write times, passed with every partition clean in 14,515 s::

      PASS  drc          3 of 3 items passed, 14515 s

- Commit b027010 was not built from a clean checkout. Its changes to run 11's commit are scripts and
  documents that no flow stage reads, which make confirmed by rebuilding nothing.
- A mistaken ``make -n signoff`` in the clone, whose recipe calls make and so runs even under ``-n``,
  started ``signoff run`` again on the same database at commit b027010 and was stopped during its own
  checks. Its report (SIGNOFF PASS) replaced run 11's in the build folder, so the excerpt above is taken
  from the log of ``make signoff``.
