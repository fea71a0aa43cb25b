# SZEGED-RECT

SZEGED-RECT is the stereo rectification and dewarp engine of an automotive stereo-camera SoC. It takes
left and right 8-bit luma from two synchronized 1280 x 800 sensors as one 16-bit AXI4-Stream, keeps a
band of 25 input rows per camera in four 2048 x 64 SRAMs, looks up each output pixel's source point in a
21 x 14 displacement mesh (a 512 x 64 SRAM), filters its 2x2 neighbourhood and sends two rectified pairs
per cycle on a 32-bit AXI4-Stream to the disparity engine. It is one flat block, `szeged_rect`, in IHP
SG13G2 at 85 MHz (11.76 ns) at the slow corner.

![Routed layout, run 7](runs/route_7.png)

The block is **not signed off**. It is routed to GDS at full size and LVS, IR drop, antenna, router rules,
equivalence and the gate-level benches pass, but setup misses by 0.156 ns on 13 endpoints, hold by
0.036 ns on 2, slew and SRAM output capacitance have misses, and the DRC deck had not finished (see
Status and `signoff/pending`).

## Targets and results

The block is flat, so the sign-off command's timing is the block's flat timing. Figures are from the
full `signoff run` of run 7 (RTL commit f32a34d, ECO stage of commit a7f3510 and later) unless named.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup | 11.76 ns at slow, 1.08 V, 125 C, 5% OCV | WNS -0.156 ns, 13 of 12,028 endpoints, TNS -1.18 ns | run 7 |
| hold, slow and fast | no violation | slow met, typical -0.011 ns (1 endpoint), fast -0.036 ns (2 endpoints) | run 7 |
| shift mode at 25 MHz | setup and hold | setup met, hold as in func (the same two macro inputs) | run 7 |
| line cycles, full-width row | 640 | 640 on RTL, synthesized and final netlists | run 7, bench and gatesim |
| line latency L | at most 15, constant | 14 on RTL, synthesized and final netlists | run 7, bench and gatesim |
| bit-exact output | every beat and cycle | 12 of 12 runs on RTL, 24 of 24 gate-level runs | run 7 |
| coverage | 90% lines and branches | passed | run 7 |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | run 7 |
| placed cells | about 32,000 (ceiling 64,000) | 57,696 (45,835 synthesized) | run 7 |
| outline at RTL freeze | 1.6:1 at 54% | core 2855.04 x 1787.94 um (1.597:1), die 2875.20 x 1810.62 um | run 7 floorplan |
| local density | at most 0.65 in 100 um tiles (derived) | 0.609 worst tile after cloning | run 7, `make check-floorplan` |
| pipeline fanout | at most 24 through buffers | 0 over after cloning; 2 flops at 25 and 26 in the final netlist | run 7, `check_fanout.tcl` |
| 90% stage rule | every coordinate and filter stage | passed, worst stage 3-4 right1 at 9.810 ns of 10.584 | run 7, `make stage-table` |
| IR drop | 3% per rail | passed | run 7 |
| DRC, LVS | kit deck, no waiver | LVS passed; DRC deck still running at the end of the session | run 7 |
| antenna | no violation | passed | run 7 |
| router rules | no marker | 0 markers on the rerun of run 7's ECO (7,653 minimum-area markers before, when the stage saved its database after extraction) | run 7 |
| slew and capacitance | Liberty and SDC limits | 4 slew pins (worst 2.948 ns of 2.507), 23 SRAM A_DOUT pins over 64 fF | run 7 |
| clock insertion and spread | reported | 2.938 to 3.414 ns slow (spread 0.476 ns), 1.330 to 1.595 ns fast | run 7, `make clock-report` |
| scan | 8 chains through every flop | 727 or 728 flops a chain, shifted in simulation | run 7, `make check-scan` |

## RTL freeze

The RTL is frozen at commit f32a34d. From then on an RTL change needs a reason from a report, a review
or a failing test, named in its commit, and coverage runs in CI with the other function checks. The
frozen RTL synthesizes to 45,835 cells of 0.640 mm2, which with the macros' 2.117 mm2 at 54% gives a
core of 2855.04 x 1787.94 um (5,104,640 um2, 1.597:1) and a die of 2875.20 x 1810.62 um
(5,205,895 um2).

## Status

- Closed: specification, interface, reference model, RTL of every unit, self-checking testbench with
  twelve runs, envelope sweep, constraints for both modes, the whole flow to GDS with cloning ahead of the
  clock tree, post-tree repair in both modes, global route on fitted wire values, detailed route, an ECO
  stage on extracted parasitics, fill, final views, per-corner timing views and the own checks of
  `make signoff`.
- Open, each in `signoff/pending` with its figure: setup and hold misses after the ECO, 4 slew pins and
  23 SRAM output pins over their capacitance limit, the two flops over 24 loads, and the cell count
  against the plan. The DRC deck takes more than three hours on this die, and its run 7 result was not
  in at the end of the session (run 6: every finished partition clean).

## Use

| command | what it does |
|---|---|
| `make test` | sign-off function checks: lock, design, bench, coverage, mutants |
| `make synth` | ORFS synthesis with slow, typical and fast Liberty |
| `make place-detail` | floorplan, scan replacement, grid, placement, scan stitching, detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, density, keep-outs, pin sides, macros, chains, layers |
| `make check-fourstate` | four-state Icarus run: no control output unknown after reset |
| `make clone check-fanout check-chains` | register cloning, fanout through buffers, chain integrity |
| `make cts route-global route final` | clock tree, repair, routing, fill, ECO, final views and GDS |
| `make views` | SPEF, timing model and abstract LEF, one session a corner |
| `make stage-table clock-report check-scan` | 90% stage table, clock insertion and spread, scan shift simulation |
| `make rc-correlation` | fits the wire values of global route to extraction (writes `flow/rc.tcl`) |
| `make signoff` | rebuilds to GDS, runs `signoff run` and every own check |

Each own check has a target ending in `-bad` that must see its check fail on a bad input. The tests are
run by `make test`. CI (`.ci/run`) runs it, the flow through detailed placement, the early sign-off, the
floorplan check with its two bad inputs and the four-state check with its bad input. `make signoff`
runs outside CI; it takes about three hours, most of it in the DRC deck.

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
| `scripts/` | own checks (floorplan, fanout, chains, stage table, clock report, scan shift, wire RC fit) and layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and records |
