Rebuild of release 1.1
======================

Run 15 was ``make past-release RELEASE=1.1 SIGNOFF_JOBS=6`` from the working folder at commit 07d11eb. The
target checked out commit 5fa42dc in a worktree at ``build/past/release_1.1`` with an empty build folder
and ran that commit's ``make signoff``, which builds and signs off release 1.0 and then release 1.1
(variant ``eco1``). It took 182 minutes, alongside runs 13 to 18, and exited with status 0.

::

    SIGNOFF PASS szeged_rect: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS szeged_rect_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Against run 12, the release run of release 1.1:

- Every figure of both ``report.json`` files is run 12's, apart from ``rtl_simulation_s`` (the time
  that the RTL simulation took). For example setup +0.1466 ns, hold +0.0489 ns at the fast corner,
  36.09 mW, IR drop 0.0588%, 59,809 and 59,813 placed cells.
- Both hand-off manifests list the sha256 of run 12's manifests (``runs/release_1.0_manifest.txt`` and
  ``release_1.1_manifest.txt``) for every file but the GDS and the three SPEF files, whose write dates
  differ. Read without their date fields, both GDS files have run 12's digest (75e6495c... and
  373ab6e6...).
- Every own check of both releases passed.

The lock check was not applicable in the worktree, because the sign-off found no locked copy beside
that checkout. The bench lock of release 1.2, which run 12 predates, therefore did not apply there.
