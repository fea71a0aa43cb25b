source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1
# Each round of the ECO starts from the last routed and filled database.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_3_fill"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_4_eco"}]
load_stage $eco_from
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set reports_dir build/flow/reports/ihp-sg13g2/szeged_rect/$variant
file mkdir $reports_dir
set block [ord::get_db_block]

# EXTRACTED TIMING
# The platform's layer capacitance, which the global-route estimate uses, gives Metal5 half the
# capacitance that extraction finds, and coupling varies from net to net. A 920 um net from the tap-fetch
# logic to a band macro's pin-edge register has 88 fF in the estimate and 205 fF extracted. Weak drivers
# on such nets miss slew and setup in the routed layout, so slew, setup and hold are repaired here on
# the extracted wires of each corner.
remove_fillers
extract_layout $results_dir/$eco_from.spef
report_corner_timing

# NOTHING TO REPAIR
# A layout that already meets setup, hold, slew and capacitance on its extracted wires is kept as routed.
proc clean_layout {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
            return 0
        }
    }
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    return [expr {[string trim [utl::teeStringEnd]] eq ""}]
}
free_test_controls
set clean [clean_layout]
functional_mode
if {$clean} {
    # Extraction has dropped the router's patches in this session, so the input database is kept as it is.
    utl::report "ECO: the routed layout meets timing and slew on extracted wires, nothing to repair"
    file copy -force $results_dir/$eco_from.odb $results_dir/$eco_to.odb
    exit
}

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
global_route -congestion_report_file $reports_dir/${eco_to}_congestion.rpt
global_connect
detailed_route -output_drc $reports_dir/${eco_to}_drc.rpt -verbose 1

# ANTENNAS
if {[check_antennas -report_file $reports_dir/${eco_to}_antennas.log] > 0} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $reports_dir/${eco_to}_drc.rpt -verbose 1
    check_antennas -report_file $reports_dir/${eco_to}_antennas.log
}

# FILLER CELLS
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches and would leave
# minimum-area faults in the saved wires.
save_stage $eco_to

# REPORTS
extract_layout $results_dir/$eco_to.spef
report_corner_timing
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_design_area
