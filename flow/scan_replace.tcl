source flow/common.tcl
load_stage 2_1_floorplan

# SCAN FLOPS
# scan_replace crashes on IHP once the power grid exists, so it runs ahead of the grid.
set_dft_config -max_chains $scan_chain_count -clock_mixing clock_mix
scan_replace

save_stage 2_2_scan_replace
