source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_2_route

# FILLER CELLS
# Decap cells are left out on this kit, so only the plain fillers close the rows.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

report_design_area
save_stage 5_3_fill
