source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_grt
set reports_dir build/flow/reports/ihp-sg13g2/szeged_rect/$variant
file mkdir $reports_dir

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -]
detailed_route \
    -output_drc $reports_dir/5_2_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# ANTENNAS
# Diodes added here need another routing pass, so only one round is made.
if {[check_antennas -report_file $reports_dir/5_2_antennas.log] > 0} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -verbose 1
    check_antennas -report_file $reports_dir/5_2_antennas.log
}

report_design_area
save_stage 5_2_route
