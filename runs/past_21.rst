Rebuild of release 1.2
======================

Run 21 was ``make past-release RELEASE=1.2 SIGNOFF_JOBS=8`` from the working folder at commit 5a7dea2.
The target checked out commit 9dedc68 in a worktree at ``build/past/release_1.2`` with an empty build
folder and ran that commit's ``make signoff``. It took 92 minutes, alongside runs 20 and the extra DRC
rules on release 1.2's GDS, and exited with status 0.

::

    SIGNOFF PASS szeged_rect: 30 passed; not applicable: lock, frozen, rebuilt, levels

Against run 19, the last run of release 1.2:

- Every figure of ``report.json`` is run 19's, apart from ``rtl_simulation_s``: setup +0.1178 ns,
  hold +0.0570 ns at the fast corner, 20.59 mW, 54,446 placed cells.
- All 17 stage databases, from synthesis to ``6_final.odb``, are byte-identical to run 19's.
- The hand-off manifest lists run 19's sha256 (``runs/release_1.2_manifest.txt``) for every file but
  the GDS and the three SPEF files, whose write dates differ. Read without its date fields, the GDS has
  run 19's digest (cc05d506...).
- Every own check passed.

The lock check was not applicable in the worktree, because the sign-off found no locked copy beside
that checkout. The rebuilt abstract is the reference of ``make compare-pins`` for release 1.3.
