include = "signoff/szeged_rect.limits.toml"
name = "szeged_rect_trial"
design = "design.json"
patience = 4

[vars]
variant = "trial"

[files]
odb = "build/flow/results/ihp-sg13g2/szeged_rect/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/szeged_rect/$variant/6_final.gds"

# The trial takes one spare gate and one spare flop into use on release 1.3's final database by wiring
# alone, so every cell, fill cell included, must stay where it was.
[frozen]
start = "build/flow/results/ihp-sg13g2/szeged_rect/base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "metal-only trial that wires a spare gate and flop into the layout of release 1.3"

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
