source flow/common.tcl
source flow/reports.tcl
load_stage 3_4_clone
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK TREE
# The flags are spelled out because the tool defaults ignore the IHP fanout limit of 8, which binds
# the clock nets as well. The root nets get no non-default rule, because timing repair after a tree
# built with one is known to stop in odb (ODB-0445) on this kit.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -macro_clustering_size 5 \
    -distance_between_buffers 100 \
    -repair_clock_nets \
    -apply_ndr none

# MACRO CLOCK PINS
# The tree builder hangs the macros on a branch of their own and delays it to the register mean, but the
# read path to the pin-edge registers and the 0.35 ns input hold of the macros both want the macro clock
# no later than the registers. Each macro is therefore fed from one level above the leaf net that clocks
# most of its wrapper's registers, through a buffer halfway to the pin, which also keeps A_CLK within its
# 0.38 ns slew limit.
set block [ord::get_db_block]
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
