source flow/common.tcl
source flow/stage_rule.tcl
source flow/reports.tcl
set ::clock_tree_built 1
# Each round of the ECO starts from the last routed and filled database.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_3_fill"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_4_eco"}]
# The first round ("build") buffers the SRAM outputs and long wires and repairs on estimates for the
# changed nets. The second ("size") only resizes cells and swaps pins on the extracted wires of the
# first round's routing, so only the nets of changed cells fall back to an estimate; hold buffers may
# still be added.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "build"}]
if {$eco_mode ni {build size}} {
    utl::error FLW 41 "ECO_MODE must be build or size, not $eco_mode"
}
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
# Nets that the repair creates or changes carry no extracted wire until the next extraction. Without an
# estimate the repairer takes them as wires of no length (EST-0027) and buffers too little: on run 7 the
# repaired setup of +0.022 ns read -0.156 ns once routed. The fitted layer values give those nets a
# placement estimate; the extracted SPEF read after it annotates every net that the repair leaves alone.
# In the second round the estimate covers only the nets of resized cells.
source flow/rc.tcl
estimate_parasitics -placement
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

# SRAM OUTPUTS
# An SRAM data output may drive 64 fF. On run 7 the placer had put their loads up to 650 um from the
# pins (the mesh output A_DOUT[57] read 90.6 fF extracted), and the repairer's buffer for such a net
# landed near the loads. Each output whose farthest load is more than 80 um away now gets a buffer at
# its pin, just outside the macro's keep-out ring, which leaves the pin a stub of about 25 um.
set macro_buffers 0
if {$eco_mode eq "build"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found px py
            set farthest 0
            foreach load [$net getITerms] {
                if {[$load getIoType] eq "INPUT"} {
                    lassign [$load getAvgXY] found lx ly
                    set farthest [expr {max($farthest, abs($lx - $px) + abs($ly - $py))}]
                }
            }
            if {$farthest <= 80000} {
                continue
            }
            if {$py < $mid_y} {
                set by [expr {[$box yMin] / 1000.0 - $macro_halo - 4.0}]
            } else {
                set by [expr {[$box yMax] / 1000.0 + $macro_halo + 0.5}]
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
                -location [list [expr {$px / 1000.0}] $by] -buffer_name macro_out -net_name macro_out_net
            incr macro_buffers
        }
    }
}
utl::report "ECO: $macro_buffers SRAM outputs buffered at the pin"

# ELECTRICAL AND TIMING REPAIR
# Extracted wires here cost about 0.26 fF/um at the slow corner; a 1 mm net from a NAND2 at the west
# edge broke the slew limit on run 7. Wires are kept under 350 um, and slew and capacitance keep a 10%
# margin for the reroute. Gate cloning adds a load to the net in front of the cloned gate, which can take
# a pipeline flop over its 24 loads, so it is left out.
# New nets have only an estimate until the next extraction and the reroute moves every wire: on run 8
# setup repaired to +0.100 ns read -0.139 ns once routed and extracted (tap-cache paths that cross the
# die, an AOI22 of the smallest size on 77 fF). With 300 ps it read -0.529 ns: on that path the
# placement estimate was 0.84 ns short of extraction, its long nets 20 to 60% short in capacitance, and
# so the second round repairs on the extracted wires. Hold keeps 80 ps; with 50 ps two
# band-macro inputs missed hold by 36 ps after the reroute on run 7, with 80 ps run 8 kept 28 ps.
# In the second round the measured spread of a reroute sets the margin: on run 7 setup repaired to
# +0.022 ns on extracted wires read -0.156 ns after the block was routed again.
if {$eco_mode eq "build"} {
    repair_design -max_wire_length 350 -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.3 -skip_gate_cloning -repair_tns 100
    repair_stage_rule -setup_margin 0.3 -skip_gate_cloning -repair_tns 100
    repair_timing -setup -setup_margin 0.3 -skip_gate_cloning -repair_tns 100
} else {
    # On a database saved after a global route, the router's callbacks are live but hold no routes, and
    # the first resize or pin swap stopped openroad (SIGSEGV in GlobalRouter::addDirtyNet). A global
    # route of the placed block first gives them routes; every wire is removed and routed again below.
    routing_resources
    global_route
    repair_timing -setup -setup_margin 0.3 -skip_gate_cloning -skip_buffering -skip_buffer_removal \
        -repair_tns 100
    repair_stage_rule -setup_margin 0.3 -skip_gate_cloning -skip_buffering -skip_buffer_removal -repair_tns 100
    repair_timing -setup -setup_margin 0.3 -skip_gate_cloning -skip_buffering -skip_buffer_removal \
        -repair_tns 100
}
free_test_controls
repair_timing -hold -hold_margin 0.08 -skip_gate_cloning
functional_mode
detailed_placement
check_placement -verbose

# REROUTE
# A second detailed route over kept wires failed on run 7: the router's off-grid access to the SRAM and
# block pins read back as diagonal segments (DRT-1010), and with those nets cleared it still broke
# connections (DRT-0206). On run 8, keeping the global routes with global_route -start_incremental
# around the repair stopped the setup repair with GRT-0703 (no routing segment at a pin). Every signal
# wire is therefore removed and the block is routed again.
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
# Each repair round needs another routing pass. A violation left after three rounds stops the stage,
# because the final database has no later repair.
set antenna_rounds 0
while {[check_antennas -report_file $reports_dir/${eco_to}_antennas.log] > 0} {
    if {[incr antenna_rounds] > 3} {
        utl::error FLW 62 "Antenna violations left after three repair rounds, see $reports_dir/${eco_to}_antennas.log"
    }
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $reports_dir/${eco_to}_drc.rpt -verbose 1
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
