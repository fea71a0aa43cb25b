include = "signoff/szeged_rect.limits.toml"
name = "szeged_rect_eco1"
design = "build/eco1/src/design.json"
patience = 4

[vars]
stage = "6_final"
variant = "eco1"

[files]
synth = "build/flow/results/ihp-sg13g2/szeged_rect/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/szeged_rect/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/szeged_rect/$variant/6_final.gds"

# The ECO starts from release 1.0's final database, which make builds from the frozen scripts.
[frozen]
start = "build/flow/results/ihp-sg13g2/szeged_rect/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of release 1.1 on the signed-off layout of release 1.0"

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
# check build it, gatesim does not. The design's own bench may not look inside the block.
[[extra_bench]]
top = "szeged_rect_tb"
files = ["build/eco1/src/tb/szeged_rect_tb.sv"]
defines = ["RECT_PROBES"]
plusargs = ["+test=bands", "+test=envelope", "+test=errors", "+test=reset +seed=1"]

# ECO TARGETS
# The patch needs three cells and one delay cell for hold at the tapped cfg_valid, and routes nine nets:
# the four new ones, the four that it taps and the old input net of evt_line. The router moved the wires
# of two neighbouring nets (frame_active, net7429) while it routed them.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11
