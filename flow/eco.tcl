source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_stage 5_3_fill
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports_dir build/flow/reports/ihp-sg13g2/szeged_rect/$variant
set block [ord::get_db_block]

# EXTRACTED TIMING
# The platform's layer capacitance, which the global-route estimate uses, gives Metal5 half the
# capacitance that extraction finds, and coupling varies from net to net. A 920 um net from the tap-fetch
# logic to a band macro's pin-edge register has 88 fF in the estimate and 205 fF extracted. Weak drivers
# on such nets miss slew and setup in the routed layout, so slew, setup and hold are repaired here on
# the extracted wires of each corner.
remove_fillers
extract_layout $results_dir/5_3_fill.spef
report_corner_timing

# REPAIR
# New and changed nets carry no extracted wire until the next extraction, so setup and hold keep a
# margin of 50 ps.
repair_design
repair_timing -setup -setup_margin 0.05 -max_passes 10
free_test_controls
repair_timing -hold -hold_margin 0.05
functional_mode
detailed_placement
check_placement -verbose

# REROUTE
# A second detailed route over kept wires failed here twice: the router's off-grid access to the SRAM
# and block pins reads back as diagonal segments (DRT-1010), and with those nets cleared it still broke
# connections (DRT-0206). Every signal wire is therefore removed and the block is routed again.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::report "ECO: wires removed on $cleared nets"
routing_resources
global_route -congestion_report_file $reports_dir/5_4_congestion.rpt
global_connect
detailed_route -output_drc $reports_dir/5_4_eco_drc.rpt -verbose 1

# ANTENNAS
if {[check_antennas -report_file $reports_dir/5_4_antennas.log] > 0} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $reports_dir/5_4_eco_drc.rpt -verbose 1
    check_antennas -report_file $reports_dir/5_4_antennas.log
}

# FILLER CELLS
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# REPORTS
extract_layout $results_dir/5_4_eco.spef
report_corner_timing
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_design_area

save_stage 5_4_eco
