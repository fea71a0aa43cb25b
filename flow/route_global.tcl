source flow/common.tcl
source flow/stage_rule.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_stage 4_2_cts_repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports_dir build/flow/reports/ihp-sg13g2/szeged_rect/$variant
file mkdir $reports_dir

# ROUTING RESOURCES
# Metal2 holds back most of its tracks for pin access, which keeps detailed routing short on this kit.
routing_resources

# GLOBAL ROUTE
# The router keeps going with congestion allowed, so the overflow is read from its own summary. A
# congested route is saved for the picture and the stage stops.
proc check_overflow {route_log} {
    global reports_dir
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> max_h max_v overflow]} {
        utl::error FLW 10 "No congestion summary in the global route output"
    }
    utl::report "Global route overflow $overflow (worst H $max_h, worst V $max_v)"
    if {$overflow > 0} {
        save_stage 5_1_grt-failed
        utl::error FLW 11 "Global route overflows by $overflow, see $reports_dir/5_1_congestion.rpt"
    }
}

utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose
check_overflow [utl::teeStringEnd]

# TIMING REPAIR
# The platform's layer values give Metal5 half the capacitance that extraction finds on this design, so
# the layer values fitted by make rc-correlation replace them here. Coupling still varies from net to
# net, and the fitted estimate read 0.3 ns better than extraction on run 6, so setup keeps a margin.
source flow/rc.tcl
estimate_parasitics -global_routing
report_corner_timing
repair_design
repair_timing -setup -setup_margin 0.2 -max_passes 10
repair_stage_rule -setup_margin 0.2 -max_passes 10
repair_timing -setup -setup_margin 0.2 -max_passes 10
free_test_controls
repair_timing -hold -hold_margin 0.03
functional_mode

global_route -start_incremental
detailed_placement
# The incremental route prints no summary, but it writes its report only where it overflows.
file delete $reports_dir/5_1_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repair.rpt
if {[file exists $reports_dir/5_1_congestion_repair.rpt] && [file size $reports_dir/5_1_congestion_repair.rpt] > 0} {
    save_stage 5_1_grt-failed
    utl::error FLW 12 "Global route overflows after repair, see $reports_dir/5_1_congestion_repair.rpt"
}
global_connect

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5
global_connect
check_placement -verbose
check_antennas -report_file $reports_dir/5_1_antennas.log

# REPORTS
estimate_parasitics -global_routing
report_corner_timing
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_register_arrivals
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_1_grt
