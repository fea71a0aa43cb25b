source flow/common.tcl
source flow/stage_rule.tcl
load_stage 3_2_scan_stitch
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ELECTRICAL REPAIR
# The stitched scan enable and the port buffers are new nets, so slew, load and fanout are mended here.
free_test_controls
estimate_parasitics -placement
repair_design
global_connect
functional_mode

# SETUP REPAIR
# Placed timing is judged before the clock tree, so setup is repaired here on ideal clocks. Hold
# waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 10
global_connect

# STAGE RULE
# The tag compare and allocation, the read issue and the tap select have setup slack to spare but
# came out of setup repair up to 0.97 ns past 90% of the period. The pass keeps 0.2 ns for the tree and
# the routes, and setup is repaired again behind it.
estimate_parasitics -placement
repair_stage_rule -setup_margin 0.2 -max_passes 10
repair_timing -setup -setup_margin 0.0 -max_passes 10
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    utl::error FLW 5 "$floating supply pins have no net"
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_3_place_detail
