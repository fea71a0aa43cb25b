# SZEGED-RECT

SZEGED-RECT is the stereo rectification and dewarp engine of an automotive stereo-camera SoC. It takes
left and right 8-bit luma from two synchronized 1280 x 800 sensors as one 16-bit AXI4-Stream, keeps a
band of 25 input rows per camera in four 2048 x 64 SRAMs, looks up each output pixel's source point in a
21 x 14 displacement mesh (a 512 x 64 SRAM), filters its 2x2 neighbourhood and sends two rectified pairs
per cycle on a 32-bit AXI4-Stream to the disparity engine. It is one flat block, `szeged_rect`, in IHP
SG13G2 at 85 MHz (11.76 ns) at the slow corner.

![Release 1.3: spare groups over the placed cells](runs/spares_22.png)

Release 1.3 is the current release: release 1.2's function, outline, pins and clock plan on a new
layout with 69 groups of spare cells for metal-only ECOs (picture above, spare cells highlighted over
the placement). The mean clock insertion is within 0.01 ns of release 1.2's at every corner, and the
block draws 21.37 mW on the workload. Run 22, `make signoff` from a clean checkout of 28483d4, gave
**SIGNOFF PASS** with every own check passing, and `signoff run --release` passed with nothing pending
(see Release 1.3).

Release 1.2 (run 19) planned the clock tree and clock gating for power: 20.59 mW against release
1.1's 36.09 mW.

Release 1.0 is signed off by run 11, one `make signoff` from a clean checkout with an empty build
folder: synthesis to GDS, the timing views, the hand-off set, the full `signoff run` in both modes at
every corner and every own check. It gives **SIGNOFF PASS**, every own check passes, and
`signoff run --release` on the same database passes with nothing pending. Its layout is the one of runs
9 and 10.

Release 1.1 is a functional ECO on that layout: a frame start while the engine is unconfigured now raises
a `status_error` event. Run 12, one `make signoff` from a clean checkout, rebuilt release 1.0 with run
11's figures and then built and signed off release 1.1 (see Release 1.1). Run 15 rebuilt both from
their commit with `make past-release` and repeated run 12's figures.

## Targets and results

The block is flat, so the sign-off command's timing is the block's flat timing. Figures are from the
full `signoff run` of `make signoff` in run 11 (RTL frozen at f32a34d, the default variant) unless
named. That run leaves out the kit's extra DRC rules, which ran on their own (see Release 1.0). Run 12
repeated every release 1.0 figure below except the bench's, which grew with the tests added since (see
the notes under the table). Release 1.1 (variant `eco1`, run 12) has the same figures except those
listed after the table.

| target | specification | measured | source |
|---|---|---|---|
| clock, setup | 11.76 ns at slow, 1.08 V, 125 C, 5% OCV | WNS +0.147 ns | run 11 |
| hold, slow and fast | no violation | +0.257 ns slow, +0.143 ns typical, +0.049 ns fast | run 11 |
| shift mode at 25 MHz | setup and hold | setup +14.60 ns slow, hold +0.049 ns fast | run 11 |
| line cycles, full-width row | 640 | 640 on RTL, synthesized and final netlists | run 11, bench and gatesim |
| line latency L | at most 15, constant | 14 on RTL, synthesized and final netlists, both cameras and lanes | run 11, bench and gatesim |
| band offset | output row n starts B input lines after row n | exact for B = 0, 1, 2, 3, 5, 8, 11 and 23 on RTL and final netlist (1,794 rows from each start) | run 11, bench and gatesim |
| bit-exact output | every beat and cycle | 15 of 15 bench items (12 runs) on RTL, 24 of 24 gate-level items | run 11 |
| coverage | 90% lines and branches | passed | run 11 |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | run 11 |
| placed cells | about 32,000 (ceiling 64,000); the plan's estimate, corrected to the measured size in the specification (Micro-architecture, Size) | 59,809; synthesized 45,835 without the ABC buffers (sign-off figure synth_cells 91,562 counts them); by unit and by cause in that table | run 11 |
| outline at RTL freeze | 1.6:1 at 54%; die at most 5,205,900 um2 | fixed in `flow/common.tcl`: core 2855.04 x 1787.94 um (1.597:1, 0.540), die 2875.20 x 1810.62 um, 5,205,895 um2 | run 11, `make check-floorplan` |
| local density | at most 0.65 in 100 um tiles (derived) | 0.597 worst tile after detailed placement | run 11, `make check-floorplan` |
| pipeline fanout | at most 24 through buffers | 24 at worst in the final netlist | run 11, `check_fanout.tcl` |
| 90% stage rule | every coordinate and filter stage | passed, worst stage 3-4 right1 at 9.363 ns of 10.584 | run 11, `make stage-table` |
| IR drop | 3% per rail | 0.059% VDD, 0.059% VSS (static, ideal supplies on the TopMetal1 pins) | run 11 |
| DRC | kit deck, no waiver | main rules passed in run 11; extra rules passed alone on run 10's GDS, the same layout (`make drc-extra`, 14,515 s) | run 11, `make drc-extra` |
| LVS | no mismatch | passed, 0 shorts and 0 opens | run 11 |
| antenna | no violation | passed | run 11 |
| router rules | no marker | passed | run 11 |
| slew and capacitance | Liberty and SDC limits | passed; worst slew `u_mesh` A_WEN 0.431 of 0.595 ns, worst SRAM output 24.8 fF of 64 | run 11 |
| power | reported | 36.1 mW (the run's estimate, typical corner, workload run) | run 11 |
| clock insertion and spread | reported | 3.147 to 3.568 ns slow (spread 0.422 ns), 1.999 to 2.260 ns typical, 1.361 to 1.544 ns fast | run 11, `make clock-report` on the hand-off SPEF |
| scan | 8 chains through every flop | 727 or 728 flops a chain, shifted in simulation | run 11, `make check-scan` |
| hand-off views | GDS, LEF, netlist, SDC, Liberty, SPEF | built and checked; models within 0.0044 ns of flat timing | run 11, `make handoff check-handoff` |

Release 1.1 differs from release 1.0 in these figures (run 12):

| target | release 1.0 | release 1.1 |
|---|---|---|
| placed cells | 59,809 | 59,813 (3 cells of the patch and one delay cell for hold) |
| cell area | 931,397 um2 | 931,435 um2 |
| synthesized cells with ABC buffers | 91,562 | 91,219 (the patched RTL synthesized again) |
| `[frozen]` against release 1.0 | not applicable | ports, pins, pin order, outline, placement and clock tree unchanged; 4 cells added, none moved, removed or resized, 11 nets rerouted |
| hand-off views | run 11's set | new GDS, netlists, Liberty and SPEF; LEF and the six SDC files byte-identical to release 1.0's |
| DRC, extra rules | passed (run 10's GDS) | passed, every partition clean (`make FLOW_VARIANT=eco1 drc-extra`, 13,117 s) on a GDS of the same layout as run 12's |

Since run 11 the bench has more tests in both releases (the mutant survivors, refused packets cut by pixel
beats), so the mutant check now catches 28 of 30 and 17 of 20 in both (`make test`, `make eco-test`,
run 12), and the gate-level row counts of the verification plan (Final netlist) are run 11's.

Release 1.2 differs from release 1.1 in these figures (run 18, and the own checks of `make signoff`):

| target | release 1.1 | release 1.2 |
|---|---|---|
| power, own goal at most 25.0 mW | 36.09 mW | 20.59 mW |
| clock network power, own goal at most 8.0 mW | 17.61 mW | 5.28 mW |
| clock, setup | WNS +0.147 ns | WNS +0.118 ns |
| hold, slow, typical and fast | +0.257, +0.143, +0.049 ns | +0.175, +0.109, +0.057 ns |
| shift mode, setup | +14.60 ns | +14.08 ns |
| mutants | 28 of 30 and 17 of 20 | 28 of 30 and 18 of 20 |
| placed cells | 59,813 | 54,446 |
| cell area | 931,435 um2 | 847,621 um2 |
| synthesized cells with ABC buffers | 91,219 | 84,235 |
| 90% stage rule | worst 3-4 right1 at 9.363 ns of 10.584 | worst 3-4 left1 at 8.847 ns |
| IR drop | 0.059% | 0.063% (0.75 mV) |
| clock insertion, mean slow, typical, fast | 3.367, 2.138, 1.458 ns | 3.683, 2.271, 1.483 ns (the SoC must rebalance) |
| clock spread, slow, typical, fast | 0.422, 0.261, 0.183 ns | 0.427, 0.258, 0.149 ns |
| pins in the abstract | release 1.1's | names, directions, use, layers and shapes equal; 20 antenna figures of 17 pins changed (`make compare-pins`) |
| DRC, extra rules | passed | passed on run 19's GDS (`make drc-extra`, 10,919 s) |

Power by part (sign-off power table of run 18, `make power-report`):

| part | cells | release 1.1 (mW) | release 1.2 (mW) |
|---|---|---|---|
| clock-tree buffers and dummy loads | 1,754 / 1,426 | 17.60 | 5.24 |
| clock gates | 4 / 32 | 0.01 | 0.04 |
| flops | 5,818 / 5,818 | 12.02 | 8.92 |
| combinational | 51,082 / 46,947 | 5.02 | 4.94 |
| SRAM macros | 5 / 5 | 1.45 | 1.45 |
| total | | 36.09 | 20.59 |

Release 1.3 differs from release 1.2 in these figures (run 22, and the own checks of `make signoff`):

| target | release 1.2 | release 1.3 |
|---|---|---|
| spare cells, own budget at most 3% of cells and of area | none | 69 groups, 1,449 cells with their ties: 2.58% of 56,106 cells, 2.41% of the area (`make check-spares`) |
| power, own goal at most 25.0 mW | 20.59 mW | 21.37 mW (spare flops 0.51 mW) |
| clock network power, own goal at most 8.0 mW | 5.28 mW | 5.57 mW |
| clock, setup | WNS +0.118 ns | WNS +0.089 ns |
| hold, slow, typical and fast | +0.175, +0.109, +0.057 ns | +0.180, +0.125, +0.053 ns |
| shift mode, setup | +14.08 ns | +13.33 ns |
| placed cells | 54,446 | 56,106 |
| cell area | 847,621 um2 | 870,943 um2 |
| 90% stage rule | worst 3-4 left1 at 8.847 ns of 10.584 | worst 3-4 right0 at 8.770 ns |
| local density, worst 100 um tile | 0.627 | 0.645 (limit 0.65) |
| IR drop | 0.063% (0.75 mV) | 0.081% (0.97 mV) |
| scan chains | 727 or 728 flops | 744 or 745 flops, spare flops included |
| clock insertion, mean slow, typical, fast (within 0.1 ns of release 1.2) | 3.683, 2.271, 1.483 ns | 3.676, 2.271, 1.486 ns |
| the same at the clock-tree stage, placement wires | 3.746, 2.492, 1.773 ns | 3.761, 2.500, 1.778 ns |
| clock spread, slow, typical, fast | 0.427, 0.258, 0.149 ns | 0.506, 0.304, 0.175 ns |
| `clk` pin load, slow, typical, fast | 0.134, 0.122, 0.111 pF | 0.122, 0.112, 0.102 pF |
| balancing chains | 11 chains of 25 buf_2, 0.346 ns of the slow mean | 12 chains of 33 buf_2, 0.353 ns |
| pins in the abstract | release 1.1's | release 1.2's in names, directions, use, layers and shapes; 3 antenna figures changed (`make compare-pins`) |
| DRC, extra rules | passed on run 19's GDS (10,919 s) | passed on run 20's GDS, run 22's layout (11,655 s) |

## Release 1.0

- Commit: b027010. The RTL is frozen at f32a34d, and the flow, constraints and hand-off scripts are
  those of this commit.
- Signed off by run 11 (`runs/route_11.rst`): `make signoff SIGNOFF_JOBS=10` from a clean clone of
  51f8178 with an empty build folder gave SIGNOFF PASS and passed every own check. On its database at
  commit b027010, which changes no input of a flow stage, `make handoff` and `make check-handoff`
  passed, and `signoff run --release` gave SIGNOFF PASS with `signoff/pending` empty.
- Hand-off set: `make handoff` writes `build/handoff` from that database, and its manifest is
  `runs/release_1.0_manifest.txt`. The set itself is not kept in the repository. `doc/integration.rst`
  tells the SoC team how to use it.
- Not run, each with its reason:
  - The kit's density rules, because the GDS holds no metal fill. The SoC fills the block's area and
    checks density at the chip level (integration notes, Metal fill and density).
  - The kit's extra DRC rules in the full run, because their latch-up partition runs single-threaded
    for hours on this die. `make drc-extra` ran them alone (see Status).
  - Capture mode (`scan_mode` high, `scan_en` low) as a timed mode of its own, and ATPG. The
    specification names modes `func` and `shift` only.
  - Dynamic IR drop. The sign-off check and the specification's limit are static.

## Release 1.1

- Commit: 5fa42dc, built and signed off by run 12. Later commits up to 1e0baa5 change only records and
  documents. From the next commit on, `rtl/`, `model/` and `tb/` hold release 1.1's function and the
  variant `eco1` is gone from main, so `make` no longer builds release 1.0 or 1.1 from main. Both are
  rebuilt from their commits by `make past-release` (see Use).
- Change at the ports: a frame start (`s_axis_tuser` = 01) that arrives while the engine is unconfigured
  raises one `status_error` event three edges after the beat. Release 1.0 ignores it without an event.
  The frame is still ignored. Nothing else changes at the ports: pins, outline, supply, clock, port
  budgets and latencies are release 1.0's (integration notes, Release 1.1).
- Function: at commit 5fa42dc, `eco/eco1.patch` held the RTL, model and bench change, applied by
  `make eco-source` to a copy, with its own function checks in CI. The patch is now part of the sources.
- Layout: at commit 5fa42dc, the variant `eco1` starts from release 1.0's final database. `scripts/eco_patch.py` derives
  the netlist change from the frozen and the patched synthesis, and `flow/eco1.tcl` places, routes and
  fills only what it touches (`runs/eco_12.rst`).
- Signed off by run 12: `make signoff SIGNOFF_JOBS=8` from a clean clone of 5fa42dc with an empty
  build folder gave SIGNOFF PASS for `signoff/szeged_rect.toml` and `signoff/szeged_rect_eco1.toml`, and
  every own check passed on both databases. `signoff run --release` on release 1.1's database gave
  SIGNOFF PASS with `signoff/pending` empty.
- Hand-off set: at commit 5fa42dc, `make handoff FLOW_VARIANT=eco1` writes `build/handoff_eco1`, and its manifest is
  `runs/release_1.1_manifest.txt`. `make check-handoff FLOW_VARIANT=eco1` passed on it.
- The kit's extra DRC rules: `make FLOW_VARIANT=eco1 drc-extra` passed with every partition clean in
  13,117 s, started alongside the other runs on the ECO's GDS built in the working folder before run 12.
  Read without its date fields, that GDS has the sha256 of run 12's (373ab6e6...), and its stage
  databases are byte-identical to run 12's.
- Not run: as for release 1.0 (density rules, capture mode and ATPG, dynamic IR drop).

## Release 1.2

- Commit: 9dedc68, signed off by run 19 (`runs/route_18.rst`): `make signoff SIGNOFF_JOBS=10` from a
  clean clone with an empty build folder gave SIGNOFF PASS (31 checks, record and the power goals among
  them) and every own check passed. Every stage database equals run 18's byte for byte. Later commits
  change only records and documents.
- Run 18 built commit b85bb01, whose flow inputs, constraints and sign-off configuration are those of
  9dedc68; the later commits changed the recorded figures (`runs/signoff.csv`), two own check scripts
  and documents.
- Sign-off: `make signoff SIGNOFF_JOBS=8` from a clean clone of b85bb01 with an empty build folder gave
  SIGNOFF PASS (31 checks, the power goals among them). A `signoff run --record` on the same final
  database, started beside it, gave SIGNOFF PASS and wrote `runs/signoff.csv` before the make's own run
  reached its record check, so that check compared the run with figures of the same database. Every own
  check passed but the power report, which stopped on the escaped brackets of the new gates' names in
  the activity file. The fixed script passes on run 18's output. `signoff run --release` on run 18's
  database gave SIGNOFF PASS with `signoff/pending` empty.
- Hand-off set: `make handoff` writes `build/handoff`, and its manifest is
  `runs/release_1.2_manifest.txt`. `make check-handoff` passed on it in run 18.
- What changed:
  - RTL: release 1.1's function is folded into `rtl/`, `model/` and `tb/`, and the testbench is locked
    to release 1.1's. 28 new clock gates cover 1,733 flops that load on an enable: each crossing
    register slot of the tap caches, each write buffer entry and the write pointer of the tap fetch
    units, and the line period and row context of the line control. Each gated group has a check in
    its RTL that stops the bench when its gate misses a load, and a sign-off fault for each shows it.
  - Clock tree: buf_2 leaves for clusters of 8 within 100 um, buf_8 trunks every 200 um, no dummy
    loads, gates at the centroid of their sinks and clustered within 150 um, nets over 8 sinks split,
    and a chain of buf_2 in front of each gate whose registers arrive early (`runs/tree_13.rst`,
    `runs/gating_14.rst`).
  - Tied macro pins share a tie cell in groups of 8 (1,043 tie cells became 135).
  - Pins are placed from `flow/pins.tcl`, written from release 1.1's abstract.
  - The ECO stage repairs antennas in up to three rounds and stops on a violation left.
- What did not change: function and latencies at the ports, die, core, macro placement, supply
  stripes, routing layers and the pins' names, directions, use, layers and shapes.
- For the SoC: every view of the set is new, the clock insertion is later (by 0.32 ns at the slow
  corner), so the SoC must rebalance its tree and time the ports again, and 17 pins have new antenna
  figures (integration notes, Release 1.2).
- Past releases: `make past-release RELEASE=1.1` rebuilds releases 1.0 and 1.1 from commit 5fa42dc in
  `build/past/release_1.1`. Run 15 did so with run 12's figures. The bench lock of release 1.2 does not
  hold in that worktree, since its bench is an earlier one.
- The kit's extra DRC rules: `make drc-extra SIGNOFF_JOBS=6` passed on run 19's GDS in 10,919 s, run
  after the release was declared (`runs/route_18.rst`, Extra DRC rules). With two jobs the sign-off
  runs the extra deck as one single-threaded job, which had not finished in earlier sessions.
- Not run: as for release 1.0 (density rules, capture mode and ATPG, dynamic IR drop). Recovery of
  power on setup slack was not run, because the combinational logic draws under 5 mW.

## Release 1.3

- Commit: 28483d4, signed off by run 22 (`runs/spares_22.rst`): `make signoff SIGNOFF_JOBS=8` from a
  clean clone with an empty build folder gave SIGNOFF PASS (31 checks, record and the power goals among
  them) and every own check passed, the spare check among them. Later commits change only records and
  documents. Run 20 built the same layout in the working folder first, and its `signoff run --record`
  wrote `runs/signoff.csv`.
- `signoff run --release` on run 22's database gave SIGNOFF PASS with `signoff/pending` empty.
- Hand-off set: `make handoff` writes `build/handoff`, now with the spare list
  `szeged_rect_spares.tsv`, and its manifest is `runs/release_1.3_manifest.txt`. `make check-handoff`
  passed on it in run 22.
- What changed:
  - Spare cells: the stage `3_1_spares` (`flow/spares.tcl`) puts a locked group of 17 spare cells and
    4 tie cells at the centre of each of the 69 tiles of about 178 um that global placement fills, with
    inputs tied low, supplies connected before the dont_touch marks, and two scan flops on the
    free-running clock, the synchronized reset and the chains (specification, Spare cells).
  - `make check-spares` holds the final database to the groups, ties, supplies, flops, reach and budget.
  - The mean clock insertion is compared with release 1.2's at the clock-tree stage (global routing
    waits for `4_2_insertion.rpt`) and on the final database (`make clock-report`).
  - `make balance-chains` reports the buf_2 chains of the clock tree (specification, Balancing chains).
- What did not change: function and latencies at the ports, die, core, macro placement, supply
  stripes, routing layers, the pins' names, directions, use, layers and shapes, the clock plan and
  gating, and the mean clock insertion (within 0.01 ns).
- For the SoC: every view of the set is new, the spare list joins it, the clock balance of release 1.2
  stands, 3 pins have new antenna figures and the `clk` pin load is lower (integration notes, Release
  1.3).
- Metal-only readiness: `make spare-trial` took one spare NAND2 and one spare flop into use by wiring
  alone on a copy of the final database, and `signoff run --only frozen` with `base_layers`, `pins` and
  `outline` kept passed, with 4 nets rerouted and no cell added, moved or resized (`runs/trial_20.rst`).
  It is not a release.
- Past releases: `make past-release RELEASE=1.2` rebuilt release 1.2 from commit 9dedc68 in run 21 with
  run 19's figures and stage databases (`runs/past_21.rst`).
- The kit's extra DRC rules: `make drc-extra SIGNOFF_JOBS=6` passed on run 20's GDS, which is run 22's layout (equal without the date fields), in 11,655 s (`runs/spares_22.rst`, Extra DRC rules).
- Not run: as for release 1.0 (density rules, capture mode and ATPG, dynamic IR drop). Recovery of power
  on setup slack was not run, and no balancing chain was removed (specification, Balancing chains).

## RTL freeze

The RTL is frozen at commit f32a34d. From then on an RTL change needs a reason from a report, a review
or a failing test, named in its commit, and coverage runs in CI with the other function checks. The
frozen RTL synthesizes to 45,835 cells of 0.640 mm2, which with the macros' 2.117 mm2 at 54% gave a
core of 2855.04 x 1787.94 um (5,104,640 um2, 1.597:1) and a die of 2875.20 x 1810.62 um
(5,205,895 um2). These figures are fixed in the flow settings, and the floorplan check holds the die
to them. The derivation stays in the specification (Floorplan).

## Status

- Closed: specification, interface, reference model, RTL of every unit, self-checking testbench with
  twelve runs, envelope sweep, constraints for both modes, the whole flow to GDS with cloning ahead of the
  clock tree, post-tree repair in both modes, global route on fitted wire values, detailed route, fill,
  an ECO in two rounds (SRAM output and long-wire buffers with repair on estimates, then resizing on
  extracted wires, each followed by a full reroute), a reroute of nets whose via cuts face another net's
  at the minimum spacing, final views, per-corner timing views, the hand-off set with its check, the
  integration notes and the own checks of `make signoff`.
- Runs 9, 10 and 11 built the same layout from empty build folders. Every stage database and view is
  byte-identical between them, and the GDS files differ only in their write times.
- `signoff/pending` is empty. The placed cell count is within the specification's ceiling, and the
  specification gives the measured size by unit and by cause in place of the plan's estimate.
- The sign-off extraction for LVS (Magic) reads two Via1 to Via4 cuts of different nets at the
  minimum spacing of 0.22 um, face to face, as one contact. The stage `5_6_reroute` routes one net of
  each such pair again, and `make check-facing-cuts` holds the final database to it (see the
  verification plan, Facing via cuts).
- The full run leaves out the kit's extra DRC rules (`[decks] extra_rules = false`, as a release run
  of more than 10,000 cells does), since their latch-up partition runs single-threaded for hours on
  this die. `make drc-extra` runs them alone. On run 9's GDS every partition was clean (14,418 s), and so
  was every partition on run 10's GDS (14,515 s), which is run 11's layout apart from its write times.
  The kit's density rules are not run
  (`[decks] density` is off), and the GDS holds no metal fill.
- Releases 1.0 and 1.1 have a tie cell for each tied macro pin (1,044). From release 1.2 on,
  neighbouring tied pins of one macro share a tie cell, up to the fanout limit of 8 (135 for 1,043
  pins).
- `signoff run` checks `record` against `runs/signoff.csv`. The rows of `szeged_rect` come from a
  `--record` run on run 18's database (release 1.2). The rows of `szeged_rect_eco1` come from a
  `--record` run on release 1.1's database, which run 12 rebuilt byte for byte, and are kept for that
  release's commit.
- Release 1.1 (variant `eco1`) was built on release 1.0's final database by the ECO stage
  `flow/eco1.tcl` of commit 5fa42dc, and that commit's `make signoff` signs off both (`make
  past-release RELEASE=1.1`, run 15). Its floorplan check reads the final database,
  where local density and the chain trace are left to release 1.0's placement, `check_chains.tcl` and
  the scan shift simulation (verification plan, Outline and cell counts).
- Refused packets: a beat with `s_axis_tuser[1]` clear ends a refused packet, as it ends a parsed one,
  and configuration beats after it form a new packet with its own event. The RTL of both releases does
  this. The interface, the model and the bench had expected one event for the whole run and now follow
  the RTL (verification plan, Errors).

## Use

| command | what it does |
|---|---|
| `make test` | sign-off function checks: lock, design, bench, coverage, mutants |
| `make synth` | ORFS synthesis with slow, typical and fast Liberty |
| `make place-detail` | floorplan, scan replacement, grid, placement, spare cells, scan stitching, detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | die and core against the fixed outline, utilization, density, keep-outs, pin sides, macros, chains, layers |
| `make check-fourstate` | four-state Icarus run: no control output unknown after reset |
| `make clone check-fanout check-chains` | register cloning, fanout through buffers, chain integrity |
| `make cts route-global route final` | clock tree, repair, the insertion check against release 1.2 (`4_2_insertion.rpt`), routing, fill, the two ECO rounds, the facing-cut reroute, final views and GDS |
| `make views` | SPEF, timing model and abstract LEF, one session a corner |
| `make stage-table clock-report check-scan` | 90% stage table, clock insertion and spread, scan shift simulation |
| `make rc-correlation` | fits the wire values of global route to extraction (writes `flow/rc.tcl`) |
| `make extraction-bad` | the flow's extraction check must stop on a partially annotated driver |
| `make check-facing-cuts` | no Via1 to Via4 cuts of different nets face each other at the minimum spacing |
| `make unit-cells` | a synthesis that keeps every module, counted by unit without buffers |
| `make cell-growth` | every cell that a flow stage adds or removes, by cause, from the stage databases |
| `make drc-extra` | the kit's extra DRC rules alone (`signoff run --only drc`), which the full run leaves out |
| `make handoff` | the hand-off set in `build/handoff`, with stand-alone SDC, the spare list and a manifest |
| `make check-handoff` | the hand-off set read alone: abstract, netlists and spare list against the final database, manifest, models against flat timing |
| `make pin-table RUN_NAME=...` | writes the pin table of the integration notes from the hand-off abstract |
| `make compare-pins` | the hand-off abstract's pins against release 1.2's, from `make past-release RELEASE=1.2` (names, directions, use, layers, shapes); lists changed antenna figures |
| `make pin-positions` | writes `flow/pins.tcl`, release 1.1's pin places, from its abstract (`PIN_SOURCE_LEF`) |
| `make check-macro-clocks` | every macro `A_CLK` traced to `clk` through buffers and inverters (`MACRO_CLOCK_DB`, default the final database) |
| `make clock-power` | clock and sequential power of a clock-tree database on placement wires, with the last workload's activity |
| `make power-report` | the sign-off power table by kind, clock branch and unit, with each gate's open fraction |
| `make balance-chains` | the buf_2 chains in front of the clock gates at three corners: levels, delay, share of the mean insertion, slacks without them, power |
| `make clock-picture LAYOUT_PNG=...` | the clock nets over the layout, coloured by branch |
| `make check-spares` | spare groups, kinds, ties, supplies, flops, reach and budget on the final database against the spare stage's list |
| `make spare-picture LAYOUT_PNG=...` | the spare cells over the placement |
| `make spare-trial` | metal-only trial on a copy of the final database: one spare gate and flop wired in, routed, checked by `signoff run --only frozen` |
| `make check-cut` | the refused-packet bench (`tb/szeged_rect_cut_tb.sv`) in Icarus |
| `make signoff` | rebuilds the design to GDS, builds the hand-off set, runs `signoff run` and every own check |
| `make past-release RELEASE=1.2` | checks out the release's commit in `build/past/release_1.2` and runs that commit's `make signoff` there; `RELEASE=1.1` builds releases 1.0 and 1.1, `RELEASE=1.0` release 1.0 alone |
| `make check-floorplan-final-bad` | the floorplan check of a final database must fail on a signal wire above Metal5 |

Each own check has a target ending in `-bad` that must see its check fail on a bad input. The tests are
run by `make test`. CI (`.ci/run`) runs it, the flow through detailed placement, the early sign-off,
the floorplan check with its three bad inputs, the four-state check with its bad input and the unit
count's bad input, the cut bench and its bad input, and the power report's bad inputs. A clean CI run of
commit 28483d4 with an empty HOME took 6 minutes. `make signoff` runs outside CI. On run 22 it took 85
minutes, alongside other runs, and `make past-release RELEASE=1.2` took 92 minutes in run 21.

## Required tools

The `signoff` command (version 1.6d) is the project's sign-off. The flow needs OpenROAD-flow-scripts with
OpenROAD and Yosys (slang front end), Verilator 5, Icarus Verilog, KLayout, Python 3.11, GNU make and Tcl,
and the IHP SG13G2 PDK with its SRAM macros in `$PDK_ROOT/ihp-sg13g2`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model, mesh generator, tap-fetch cycle model and envelope sweep |
| `tests/cases/` | meshes and bad inputs written by the project, each naming its generator |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | own checks (floorplan, fanout, chains, stage table, clock report, scan shift, facing cuts, wire RC fit), cell counts by unit and by cause, and layout pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and records |
