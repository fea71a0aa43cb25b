# SZEGED-RECT

SZEGED-RECT is the stereo rectification and dewarp engine of an automotive stereo-camera SoC. It takes
left and right 8-bit luma from two synchronized 1280 x 800 sensors as one 16-bit AXI4-Stream, keeps a
band of 25 input rows per camera in four 2048 x 64 SRAMs, looks up each output pixel's source point in a
21 x 14 displacement mesh (a 512 x 64 SRAM), filters its 2x2 neighbourhood and sends two rectified pairs
per cycle on a 32-bit AXI4-Stream to the disparity engine. It is one flat block, `szeged_rect`, in IHP
SG13G2 at 85 MHz (11.76 ns) at the slow corner.

![Placed layout, run 3](runs/placement_3.png)

The block is **not signed off**. The function checks pass and the design is placed at full size, but detailed
routing, the GDS and the full sign-off run are still open (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 11.76 ns at slow, 1.08 V, 125 C | WNS -0.091 ns, TNS -0.45 ns at global route (placed: -0.081 ns) | runs 5 and 3, commit cd7b71d |
| line cycles, full-width row | 640 | 640 | bench `+test=workload` |
| line latency L | at most 15, constant | 14 | bench `+test=workload`, commit cd7b71d |
| bit-exact output | every beat and cycle | 12 of 12 runs pass | `make test` |
| coverage | 90% lines and branches | passed | `make test` |
| mutants | 26 of 30 and 14 of 20 | 23 of 30 and 14 of 20 | `make test` (listed in signoff/pending) |
| placed cells | about 32,000 | 85,885 | placement run 3 |
| utilization at floorplan | 54% | 54.0% | placement run 3 |
| outline | about 1.6:1 | 3040.80 x 1897.56 um core (1.602:1) | placement run 3 |
| local density | at most 0.65 in 100 um tiles (derived) | 0.631 worst tile | placement run 3 |
| pipeline fanout | at most 24 through buffers | 287 flops over before cloning, 0 after | cloning stage on run 2 |
| hold, slow and fast | no violation | +0.027 ns slow, -0.018 ns fast at global route | run 5 |
| global route overflow | none | 0 | run 5 |
| clock insertion and skew | reported (own script not written yet) | 3.58 to 4.01 ns slow (spread 0.435 ns), spread 0.216 ns fast | run 5 |
| 90% stage rule, IR drop 3% | as specified | not measured yet | |

## Status

- Closed: specification, interface, reference model, RTL of every unit, self-checking testbench with
  twelve runs, envelope sweep, constraints for both modes, flow through detailed placement with scan
  replacement, power grid and scan stitching, floorplan check and early sign-off in CI, clock tree and
  global route on the current RTL.
- Open: the tap fetch and the coordinate units are two to three times their planned size, so the block
  has 85,885 placed cells against about 32,000. Mutants over all modules are below the bar (23 of 30).
  The clock tree and global route ran on the current RTL (run 5). Detailed routing ran only on an
  earlier placement and did not finish. The cloning stage runs on the placed database but is not yet placed after the clock tree, and
  its result exceeds the local density limit. Fill, GDS, the per-stage table, the scan shift simulation
  and the full sign-off run have not been run.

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
| `make cts route-global route final` | clock tree, repair, routing, fill, final views and GDS |

The tests are run by `make test`. CI (`.ci/run`) runs it, the flow through detailed placement, the early
sign-off, the floorplan check with its two bad inputs and the four-state check with its bad input. A CI
run from a clean clone took 14 minutes.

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
| `scripts/` | floorplan check and layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and records |
