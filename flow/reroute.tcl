source flow/common.tcl
source flow/reports.tcl
source flow/facing_cuts.tcl
set ::clock_tree_built 1
load_stage 5_5_eco
set block [ord::get_db_block]
set reports_dir build/flow/reports/ihp-sg13g2/szeged_rect/$variant
file mkdir $reports_dir

# FACING CUTS
# Run 8 failed LVS on one such pair (Via1 of two NOR3 inputs). A signal net of each pair loses its
# wires and is routed again with every other wire kept. A pair that is still there after the second
# round stops the flow.
proc report_pairs {pairs} {
    foreach pair $pairs {
        lassign $pair net_a net_b layer x y
        utl::report "Facing cuts: $layer at ($x, $y) on $net_a and $net_b"
    }
}

set rerouted 0
for {set round 1} {1} {incr round} {
    set pairs [facing_cut_pairs $block]
    report_pairs $pairs
    utl::report "Facing cuts: [llength $pairs] pairs before reroute round $round"
    if {![llength $pairs]} {
        break
    }
    if {$round > 2} {
        utl::error FLW 62 "[llength $pairs] pairs of facing cuts on different nets are left after rerouting"
    }
    if {$rerouted == 0} {
        remove_fillers
        routing_resources
    }
    set names {}
    foreach pair $pairs {
        lassign $pair net_a net_b
        foreach name [list $net_b $net_a] {
            if {![[$block findNet $name] isSpecial]} {
                lappend names $name
                break
            }
        }
    }
    foreach name [lsort -unique $names] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_route -congestion_report_file $reports_dir/5_6_congestion_$round.rpt
    detailed_route -output_drc $reports_dir/5_6_drc_$round.rpt -verbose 1
}

if {$rerouted == 0} {
    if {[check_antennas -report_file $reports_dir/5_6_antennas.log] > 0} {
        utl::error FLW 61 "Antenna violations in the routed database, see $reports_dir/5_6_antennas.log"
    }
    utl::report "Facing cuts: none, the database is kept as routed"
    file copy -force $results_dir/5_5_eco.odb $results_dir/5_6_reroute.odb
    exit
}
if {[check_antennas -report_file $reports_dir/5_6_antennas.log] > 0} {
    utl::error FLW 61 "Antenna violations after the reroute, see $reports_dir/5_6_antennas.log"
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage 5_6_reroute

extract_layout $results_dir/5_6_reroute.spef
report_corner_timing
