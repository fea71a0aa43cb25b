source flow/common.tcl
load_stage 2_3_pdn
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PORT BUFFERS
free_test_controls
buffer_ports
functional_mode
global_connect

# GLOBAL PLACEMENT
# Timing-driven mode stays off, as it must on IHP with scan flops in the netlist.
global_placement -density $place_density -routability_driven

estimate_parasitics -placement
report_design_area
save_stage 3_1_place_global
