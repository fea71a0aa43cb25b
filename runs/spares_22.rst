Release 1.3
===========

Release 1.3 puts spare cells on a new layout of release 1.2's function. Run 20 built it in the working
folder, from release 1.2's global placement on (the synthesis, floorplan, grid and global placement of
run 19 were copied, since no input of those stages changed), and run 22 built and signed it off from a
clean clone.

Run 20
------

The spare stage ran once at commit 5a7dea2 and placed the groups by the grid of the specification::

    Spare groups: 69 of 160 tiles hold logic, 1.853 mm2 outside the macro halos
    Spare flops: clock clk, reset _029402_ (5561 loads)
    Spare cells: 1449 in 69 groups (276 ties), 21033 um2, 3.30% of 43972 cells and 2.93% of 718190 um2

The percentages are of the cells at global placement. Against the final placed cells the spares and
ties are 2.58%. Stitching took the 138 spare flops into the chains, 5,956 flops in chains of 744 or 745.
At the clock-tree stage the mean insertion was compared with release 1.2's tree on the same placement
wires before routing went on::

    mean insertion PASS: 3.761 ns against 3.746 ns, +0.015 ns, tolerance 0.100 ns
    mean insertion PASS: 2.500 ns against 2.492 ns, +0.008 ns, tolerance 0.100 ns
    mean insertion PASS: 1.778 ns against 1.773 ns, +0.005 ns, tolerance 0.100 ns

The run went on to GDS with the flow of release 1.2. ``signoff run --record`` on its final database
gave SIGNOFF PASS (30 checks, record not applicable while it records) and wrote ``runs/signoff.csv``.
The first such run was stopped by the kernel's out-of-memory killer (exit 137) while the sign-off of
run 21 and two runs of the extra DRC rules held most of the 48 GB. It was started again alone.

Three own checks needed changes on this layout, none of them in the flow:

- ``make clock-report`` failed on two trunk nets with 9 and 11 input pins. Six and four of them were
  antenna diodes that the ECO stage's repair had put there. The sign-off's fanout rule sets diodes
  aside and its electrical check passed, so the report now counts them apart (13 diodes on clock nets)
  and passes with a worst fanout of 8.
- ``make balance-chains`` stopped on the 897 open spare outputs, which no SPEF can annotate. It now
  fails only on loaded drivers without parasitics, as the flow's extraction check does, which in turn
  no longer prints a timer warning for each open output.
- The extraction check of the routed stages printed one STA-0101 warning for every spare output,
  because the timer's net query returns NULL for a pin without a net.

Run 20's final database is the start of the readiness trial (``trial_20.rst``).

Run 22
------

Run 22 was ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 89625b0 with an empty build
folder, fast-forwarded to 28483d4 during its clock-tree stage (that commit changes only the chain
report script, and the hand-off manifest names 28483d4). It took 85 minutes, alongside the extra DRC
rules of both releases, and exited with status 0::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 50 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS szeged_rect: 31 passed; not applicable: frozen, rebuilt, levels

Every stage database from synthesis to ``6_final.odb`` equals run 20's byte for byte, and the GDS
equals run 20's without its date fields, so the record check compared run 22 with its own layout's
figures. Every own check passed, the spare check among them::

    kinds      PASS  69 groups of 21 kinds (17 cells, 4 ties)
    unchanged  PASS  1449 spares as listed and LOCKED, 1587 cells and tie nets dont_touch
    tied       PASS  1932 inputs on 276 tie nets of at most 8 loads (limit 8), 897 outputs open
    flops      PASS  138 flops in chains, on scan_en, on clk through 25 to 26 buffers, reset _029402_ of
               sg13g2_mux2_1 _107441_ from leaves at most 347 um away (spare_x11y02_flop_a, limit 536 um)
    reach      PASS  54538 cells, worst 385 um output1091 at (2857 871), 99% within 168 um, limit 536 um
    budget     PASS  1449 spares and ties of 56106 placed cells (2.58%), 21033 of 870943 um2 (2.41%)
    SPARE CHECK PASS

=============================  =====================  =====================
figure                         release 1.2 (run 19)   release 1.3 (run 22)
=============================  =====================  =====================
power                          20.59 mW               21.37 mW
clock network                  5.28 mW                5.57 mW
flops                          8.92 mW                9.43 mW
setup, slow                    +0.118 ns              +0.089 ns
hold, fast / typical / slow    +0.057 / +0.109 /      +0.053 / +0.125 /
                               +0.175 ns              +0.180 ns
shift setup, slow              +14.078 ns             +13.333 ns
placed cells                   54,446                 56,106
cell area                      847,621 um2            870,943 um2
IR drop                        0.063%                 0.081%
mean insertion, slow, typ,     3.683, 2.271, 1.483    3.676, 2.271, 1.486
fast (ns)
spread, slow, typ, fast (ns)   0.427, 0.258, 0.149    0.506, 0.304, 0.175
worst stage                    3-4 left1 8.847 ns     3-4 right0 8.770 ns
worst centre density tile      0.627                  0.645
chains                         727 or 728 flops       744 or 745 flops
=============================  =====================  =====================

The spare flops draw 0.51 mW, and their leaves add 0.29 mW to the free-running branch's tree. The
worst setup path runs, as in release 1.2, from the line branch to the free-running registers
(``make balance-chains``: +0.089 ns against +0.118 ns) in the newly built tree. Hold at the fast
corner lost 4 ps.

``runs/spares_22.png`` shows the spare cells over the placement of run 22 (green the logic, delay and
diode cells, yellow the flops, cyan the tie cells). Every group sits over placed logic, and the south
of the centre and the corners beside the mesh have none.

``make compare-pins`` against the abstract of run 21's rebuild of release 1.2 found every pin equal in
name, direction, use, layer and shape, and 3 antenna figures changed (integration notes, Release 1.3).
The hand-off set with the spare list passed ``make check-handoff``, and its manifest is
``runs/release_1.3_manifest.txt``.

``signoff run --release`` on run 22's database, with ``signoff/pending`` empty, gave SIGNOFF PASS::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS szeged_rect: 31 passed; not applicable: frozen, rebuilt, levels

Extra DRC rules
---------------

``make drc-extra SIGNOFF_JOBS=6`` was started on run 20's GDS as soon as it was written, which is run
22's layout (equal without the date fields). It passed in 11,655 s (3.2 hours)::

    PASS  drc          3 of 3 items passed, 11655 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
