# SZEGED-RECT

SZEGED-RECT is the stereo rectification and dewarp engine of an automotive stereo-camera SoC. It takes
left and right 8-bit luma from two synchronized 1280 x 800 sensors as one 16-bit AXI4-Stream, keeps a
band of 25 input rows per camera in four 2048 x 64 SRAMs, looks up each output pixel's source point in a
21 x 14 displacement mesh (a 512 x 64 SRAM), filters its 2x2 neighbourhood and sends two rectified pairs
per cycle on a 32-bit AXI4-Stream to the disparity engine. It is one flat block, `szeged_rect`, in IHP
SG13G2 at 85 MHz (11.76 ns) at the slow corner.

![Release 1.4: placed cells, spare groups highlighted](runs/stages_23.png)

Release 1.4 is the current release. It mends three faults of release 1.3's tap fetch and line control
(a fourth miss of one macro in one beat was lost, a turn in y at a row boundary ran the word slots out,
and the line period wrapped at 2^20 cycles), and it holds every register-to-register stage of the block
within 90% of the period, measured stage by stage. It is a new layout with release 1.3's outline, macro
placement, pins, supply stripes, clock plan and spare grid. Run 24, `make signoff` from a clean
checkout of 95c2938, gave **SIGNOFF PASS** with every own check passing (see Release 1.4).

## Targets and results

Figures are release 1.4's, from the full `signoff run` and the own checks of `make signoff` in run
24, unless named. The full run leaves out the kit's extra DRC rules, which run on their own (see
Status).

| target | specification | measured | source |
|---|---|---|---|
| clock, setup | 11.76 ns at slow, 1.08 V, 125 C, 5% OCV | WNS +0.284 ns | run 24 |
| hold, slow, typical and fast | no violation | +0.135 ns slow, +0.086 ns typical, +0.029 ns fast | run 24 |
| shift mode at 25 MHz | setup and hold | setup +14.16 ns slow, hold +0.029 ns fast | run 24 |
| line cycles, full-width row | 640 | 640 on RTL, synthesized and final netlists | run 24, bench and gatesim |
| line latency L | at most 15, constant | 14 on RTL, synthesized and final netlists, both cameras and lanes | run 24, bench and gatesim |
| bit-exact output | every beat and cycle | 15 of 15 bench items (12 runs) on RTL, 24 of 24 gate-level items | run 24 |
| coverage | 90% lines and branches | 100% of lines, 99.4% of branches | run 24 |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | run 24 |
| placed cells | about 32,000 (ceiling 64,000); the plan's estimate, corrected to the measured size in the specification (Micro-architecture, Size) | 57,772; synthesized 43,358 without the ABC buffers (the sign-off figure synth_cells, 87,510, counts them) | run 24 |
| outline at RTL freeze | 1.6:1 at 54%; die at most 5,205,900 um2 | fixed in `flow/common.tcl`: core 2855.04 x 1787.94 um (1.597:1, 0.540), die 2875.20 x 1810.62 um, 5,205,895 um2 | run 24, `make check-floorplan` |
| local density | at most 0.65 in 100 um tiles (derived) | 0.602 worst tile after detailed placement | run 24, `make check-floorplan` |
| pipeline fanout | at most 24 through buffers | 24 at worst in the final netlist | run 24, `check_fanout.tcl` |
| 90% stage rule | every register-to-register stage of the coordinate and filter pipelines, SRAM reads aside | every register of the block within 10.584 ns; worst write buffer 10.572 ns, tag compare 10.506 ns, tap select 10.504 ns; SRAM reads, aside, up to 11.164 ns | run 24, `make stage-table` |
| IR drop | 3% per rail | 0.053% (0.63 mV; static, ideal supplies on the TopMetal1 pins) | run 24 |
| DRC | kit deck, no waiver | main rules passed; the extra rules are run alone (see Status) | run 24 |
| LVS | no mismatch | passed | run 24 |
| antenna | no violation | passed | run 24 |
| router rules | no marker | passed | run 24 |
| slew and capacitance | Liberty and SDC limits | passed | run 24 |
| power, own goal | at most 25.0 mW | 21.50 mW (the run's estimate, typical corner, workload run) | run 24 |
| clock network power, own goal | at most 8.0 mW | 5.54 mW | run 24 |
| clock insertion, mean slow, typical, fast | within 0.1 ns of release 1.2's 3.683, 2.271, 1.483 ns | 3.618, 2.240, 1.479 ns | run 24, `make clock-report` on the hand-off SPEF |
| clock spread, slow, typical, fast | reported | 0.535, 0.335, 0.241 ns | run 24, `make clock-report` |
| scan | 8 chains through every flop | 791 or 792 flops a chain, 6,335 in all, shifted in simulation | run 24, `make check-scan` |
| spare cells, own budget | at most 3% of cells and of area | 73 groups, 1,533 cells with their ties: 2.65% of the cells, 2.45% of the area | run 24, `make check-spares` |
| hand-off views | GDS, LEF, netlist, SDC, Liberty, SPEF | built and checked; models within 0.0054 ns of flat timing | run 24, `make handoff check-handoff` |

Power by part (sign-off power table, `make power-report`):

| part | cells | mW |
|---|---|---|
| clock-tree buffers | 1,584 | 5.50 |
| clock gates | 36 | 0.04 |
| flops | 6,335 | 9.69 |
| combinational | 49,137 | 4.82 |
| SRAM macros | 5 | 1.45 |
| total | | 21.50 |

## Releases

| release | commit | signed off by | what it is |
|---|---|---|---|
| 1.0 | b027010 | run 11 | the first layout; RTL frozen at f32a34d |
| 1.1 | 5fa42dc | run 12 | a functional ECO on release 1.0: a frame start while the engine is unconfigured raises a `status_error` event |
| 1.2 | 9dedc68 | run 19 | release 1.1's function on a new layout with the clock tree and clock gating planned for power (20.59 mW against 36.09) |
| 1.3 | 28483d4 | run 22 | release 1.2 on a new layout with 69 spare groups for metal-only ECOs |
| 1.4 | 95c2938 | run 24 | release 1.3 with the tap cache and line period mended and the 90% stage rule held on every stage |

Each release's hand-off manifest is `runs/release_N_manifest.txt`. `make past-release RELEASE=N`
checks out a release's commit in `build/past/release_N` and runs that commit's `make signoff` there
(`RELEASE=1.1` builds releases 1.0 and 1.1). Runs 15 and 21 rebuilt releases 1.1 and 1.2 that way,
with the figures of their release runs. The kit's extra DRC rules passed on the GDS of releases 1.0
(run 10's layout, 14,515 s), 1.1 (13,117 s), 1.2 (run 19, 10,919 s) and 1.3 (run 20, run 22's layout,
11,655 s), each by `make drc-extra` alone. The records in `runs/` give the details of each release.

## Release 1.4

- Commit 95c2938, signed off by run 24 (`runs/stages_23.rst`): `make signoff SIGNOFF_JOBS=8` from a
  clean clone of 2bff35a with an empty build folder, fast-forwarded to 95c2938 before its hand-off step
  (that commit adds only the recorded figures and documents), gave SIGNOFF PASS and every own check
  passed.
  `signoff run --release` on run 23's database, which equals run 24's, gave SIGNOFF PASS (31 checks)
  with `signoff/pending` empty.
- Hand-off set: `make handoff` writes `build/handoff`, and its manifest is
  `runs/release_1.4_manifest.txt`.
- What changed:
  - Tap caches: with the queue empty a beat takes only the direct read and the free queue entries into
    slots, and each macro has 6 word slots instead of 5 (specification, Preload and tap fetch, and
    Envelope sweep).
  - Line control: the line period is counted in 24 bits and saturates at 2^24 - 1 cycles (specification,
    Line timing).
  - `make stage-table` measures every register of the block, grouped by the pipeline stage that it
    closes, and fails on a register in no group (verification plan, Stage table). A repair pass of its
    own meets the rule in the flow (specification, Stage rule).
  - Clock tree: buffers at the clock root bring the mean insertion back to release 1.2's figure, which
    the SoC has balanced to, after the 6-slot caches left the free branch shallower.
- What did not change: die, core, macro placement, supply stripes, routing layers, pins, clock plan and
  gating scheme, the spare grid and the make-up of a group, and the fixed latencies. Global placement
  filled 73 tiles, so there are 73 spare groups against 69.
- For the SoC: every view of the set is new, the mean clock insertion stays within 0.1 ns of release
  1.2's, the `clk` pin load is 8 fF, the spare list has 73 groups and each scan chain 791 or 792 flops
  (integration notes, Release 1.4).
- Not run: the kit's extra DRC rules (`make drc-extra` was started on run 23's GDS and had not finished
  when the release was declared) and density rules, capture mode and ATPG, dynamic IR drop, power
  recovery on slack, and the metal-only readiness trial of release 1.3 (`make spare-trial`, run at
  28483d4 on release 1.3's database) on this layout. The antenna figures of the abstract were not
  compared with release 1.3's, because its abstract was not rebuilt.

## RTL freeze

The RTL was frozen at commit f32a34d. From then on an RTL change needs a reason from a report, a review
or a failing test, named in its commit, and coverage runs in CI with the other function checks. The
frozen RTL synthesized to 45,835 cells of 0.640 mm2, which with the macros' 2.117 mm2 at 54% gave a
core of 2855.04 x 1787.94 um (5,104,640 um2, 1.597:1) and a die of 2875.20 x 1810.62 um
(5,205,895 um2). These figures are fixed in the flow settings, and the floorplan check holds the die
to them. The derivation stays in the specification (Floorplan).

## Status

- `signoff/pending` is empty.
- The sign-off extraction for LVS (Magic) reads two Via1 to Via4 cuts of different nets at the
  minimum spacing of 0.22 um, face to face, as one contact. The stage `5_6_reroute` routes one net of
  each such pair again, and `make check-facing-cuts` holds the final database to it (verification
  plan, Facing via cuts).
- The full run leaves out the kit's extra DRC rules (`[decks] extra_rules = false`, as a release run
  of more than 10,000 cells does), since their latch-up partition runs single-threaded for hours on
  this die. `make drc-extra SIGNOFF_JOBS=6` runs them alone in about three hours. The kit's density
  rules are not run (`[decks] density` is off), and the GDS holds no metal fill.
- `signoff run` checks `record` against `runs/signoff.csv`, whose rows come from a `--record` run on
  run 23's final database. Run 24 rebuilt it byte for byte: every stage database, netlist, abstract,
  model and SDC file is equal, and the GDS and SPEF files are equal without their date fields.
- The long line period run of the bench (`+test=long_period`, 3.1 million cycles) is a run of the extra
  bench, so the gate-level check does not repeat it and it is not among the release bars (verification
  plan, Probes).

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
commit 10b61e4 with an empty HOME took 33 minutes at low priority beside two flow runs and a sign-off
run (6 minutes for 28483d4 on a quiet machine). `make signoff` runs outside CI. On run 24 it took
235 minutes, alongside run 23's sign-off runs and CI.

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
