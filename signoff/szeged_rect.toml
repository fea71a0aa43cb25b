include = "signoff/szeged_rect.limits.toml"
design = "design.json"
patience = 4

# A run on an earlier stage (-D stage=5_1_grt) serves the netlist checks while routing is open.
[vars]
stage = "6_final"
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/szeged_rect/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/szeged_rect/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/szeged_rect/$variant/6_final.gds"

# The kit's extra rules (its latch-up partition above all) run single-threaded for more than three hours
# on this die, longer than a working session, so the full run leaves them out as a release run of more
# than 10,000 cells does. make drc-extra runs them on their own (--only drc on a copy of this file with
# extra_rules = true); the README gives the result and the layout that it was on.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/szeged_rect.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/szeged_rect.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the SoC, released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer so that the tester controls the reset directly"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# The testbench again with the probes of internal RTL signals (RECT_PROBES). Coverage and the mutant
# check build it, gatesim does not. The design's own bench may not look inside the block. The long line
# period run takes 3.1 million cycles, about as many as the twelve runs of the design's bench together,
# so it runs here and not in gatesim.
[[extra_bench]]
top = "szeged_rect_tb"
files = ["tb/szeged_rect_tb.sv"]
defines = ["RECT_PROBES"]
plusargs = ["+test=bands", "+test=envelope", "+test=errors", "+test=reset +seed=1", "+test=long_period"]

# Refused packets cut by pixel beats whose configuration beats resume during the frame, on its last
# output beat and after it (integration notes, Packets cut by pixel beats).
[[extra_bench]]
top = "szeged_rect_cut_tb"
files = ["tb/szeged_rect_cut_tb.sv"]
plusargs = ["+release=1.1"]

# Power goals of release 1.2 on the sign-off workload.
[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "clock_power_mw"
max = 8.0

# Each clock-gate check must stop the bench when its gate enable misses a load.

[[fault]]
patch = "tests/cases/gate_slot_missed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_buffer_missed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_commit_missed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_period_missed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_context_missed.patch"
fails = "bench"
