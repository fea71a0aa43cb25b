source flow/common.tcl
source flow/stage_rule.tcl
source flow/reports.tcl
load_stage 4_1_cts
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CONSTRAINTS ON THE TREE
# The port budgets follow the built tree, so the SDC is read again once the clocks are propagated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_corner_timing

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 10
global_connect

# STAGE RULE
estimate_parasitics -placement
repair_stage_rule -setup_margin 0.2 -max_passes 10
repair_timing -setup -setup_margin 0.0 -max_passes 10
global_connect

# HOLD REPAIR
# Hold runs with the test controls free, so the shift paths along the chains are repaired too.
free_test_controls
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
global_connect
functional_mode

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_corner_timing
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_register_arrivals
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage

save_stage 4_2_cts_repair
