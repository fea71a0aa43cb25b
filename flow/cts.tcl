source flow/common.tcl
source flow/reports.tcl
load_stage 3_4_clone
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK GATES
# Each gate is moved to the centroid of its sinks before the tree is built, so that its branch starts
# near its registers and not near the enable logic where placement left it.
set block [ord::get_db_block]
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    utl::report "Gate [$gate getName] moved to the centroid of its $count sinks"
}
detailed_placement

# CLOCK TREE
# Buffers are chosen by level. A leaf cluster of at most 8 sinks (the kit's fanout limit) within 100 um
# gets a buf_2, trunks get a buf_8 every 200 um, and no dummy load is added. The flags are spelled out
# because the tool defaults ignore the fanout limit. The clock-path slew limit lets the net repair
# upsize a leaf whose sinks would see more than the sign-off's 150 ps at the typical corner (about
# 220 ps at the slow corner). The root nets get no non-default rule, because timing repair after a tree
# built with one is known to stop in odb (ODB-0445) on this kit.
set_max_transition -clock_path 0.22 [all_clocks]
clock_tree_synthesis \
    -root_buf sg13g2_buf_8 \
    -tree_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -sink_clustering_buffer sg13g2_buf_2 \
    -macro_clustering_size 5 \
    -distance_between_buffers 200 \
    -dont_use_dummy_load \
    -repair_clock_nets \
    -apply_ndr none

# MACRO CLOCK PINS
# The tree builder hangs the macros on a branch of their own and delays it to the register mean, but the
# read path to the pin-edge registers and the 0.35 ns input hold of the macros both want the macro clock
# no later than the registers. Each macro is therefore fed from one level above the leaf net that clocks
# most of its wrapper's registers, through a buffer halfway to the pin, which also keeps A_CLK within its
# 0.38 ns slew limit.
set dbu [$block getDbUnitsPerMicron]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set macro_name [get_full_name $macro]
    set wrapper [lindex [split $macro_name .] 0]
    set leaf_count {}
    foreach register [get_cells $wrapper.*] {
        set clock_pin [[sta::sta_to_db_inst $register] findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            dict incr leaf_count [[$clock_pin getNet] getName]
        }
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
    set leaf_driver [[[$block findNet $leaf] getFirstOutput] getInst]
    set tap [[$leaf_driver findITerm A] getNet]

    set pin_box [[sta::sta_to_db_pin [get_pins $macro_name/A_CLK]] getBBox]
    lassign [$leaf_driver getLocation] tap_x tap_y
    set x [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2.0 + $tap_x) / 2.0 / $dbu}]
    set y [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2.0 + $tap_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $macro_name/A_CLK] -location [list $x $y] \
        -buffer_name ${wrapper}_clock_buffer -net_name ${wrapper}_clock
    set macro_clock [[sta::sta_to_db_pin [get_pins $macro_name/A_CLK]] getNet]
    set buffer_input [[[$macro_clock getFirstOutput] getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $tap
    utl::report "Macro $macro_name clocked from [$tap getName], above $leaf"

    # A delay buffer of the old branch may be left driving nothing
    while {[$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0} {
        set stub [[$old_net getFirstOutput] getInst]
        set next_net [[$stub findITerm A] getNet]
        utl::report "  removed [$stub getName], which drove nothing"
        odb::dbInst_destroy $stub
        odb::dbNet_destroy $old_net
        set old_net $next_net
    }
}

# LEAF SLEW
# A leaf buffer whose registers see more than 0.19 ns at the slow corner is upsized. The slow corner's
# clock slew is about 1.4 times the typical one here, so every clock pin stays within the sign-off's
# 150 ps at the typical corner with some room for the routed wires.
estimate_parasitics -placement
set upsized 0
foreach leaf [get_cells -filter "ref_name == sg13g2_buf_2 && name =~ clkbuf_*"] {
    set output [get_pins -of_objects $leaf -filter "direction == output"]
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > 0.19} {
        replace_cell $leaf sg13g2_buf_4
        incr upsized
    }
}
utl::report "Leaf buffers upsized for clock slew: $upsized"

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew -setup
report_clock_skew -hold
report_register_arrivals
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_corner_timing
report_cell_usage

save_stage 4_1_cts
