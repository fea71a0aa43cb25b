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
# gets a buf_2, trunks get a buf_8 every 200 um, and no dummy load is added. The tree builder treats the
# clock gates as macro sinks, and they are clustered only within 150 um, because with the default
# diameter it hung five slot gates up to 1.1 mm apart on one leaf. The flags are spelled out because
# the tool defaults ignore the fanout limit. The root nets get no non-default rule, because timing
# repair after a tree built with one is known to stop in odb (ODB-0445) on this kit.
clock_tree_synthesis \
    -root_buf sg13g2_buf_8 \
    -tree_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -sink_clustering_buffer sg13g2_buf_2 \
    -macro_clustering_size 5 \
    -macro_clustering_max_diameter 150 \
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

# CLOCK FANOUT
# A gated net of a few dozen sinks gets an H-tree whose root net can reach 16 sinks, twice the kit's
# limit. Such a net's sinks are split by x into groups of at most 8, each behind a buf_2 at its centroid.
proc clock_cells {} {
    set cells {}
    foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_* || is_clock_gate == 1"] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength [get_property $output clocks]]} {
            lappend cells $cell
        }
    }
    return $cells
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set split 0
foreach cell [clock_cells] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] <= 8} continue
    set placed {}
    foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        lappend placed [list $x $y $load]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {([llength $placed] + 7) / 8}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set group [lrange $placed $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / double([llength $group]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group]) / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap member $group {lindex $member 2}] -location [list $x $y] \
            -buffer_name clock_split_$split -net_name clock_split_net_$split
        incr split
    }
}
utl::report "Clock buffers added for the fanout limit: $split"

# GATE CLOCK PINS
# A gate whose clock pin still sees more than 0.19 ns of slew at the slow corner gets a buf_4 of its own
# beside it, so that its latch is clocked as sharply as a register.
estimate_parasitics -placement
set isolated 0
foreach gate [get_cells -filter "is_clock_gate == 1"] {
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {[get_property $clock_pin slew_max] <= 0.19} continue
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_gate_driver_$isolated -net_name clock_gate_driver_net_$isolated
    incr isolated
}
utl::report "Gate clock pins given a buffer of their own: $isolated"

# BRANCH BALANCE
# The tree builder balances gated branches against the free one only coarsely (more than 1.6 ns of
# spread at the slow corner with 32 gates). Each gate whose registers arrive early is delayed by a chain
# of buf_2 in front of its clock pin, towards the mean of the ungated registers, first the gates on the
# free branch and then the gates below another gate. Late branches are left as they are.
proc branch_registers {net} {
    set registers {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend registers {*}[branch_registers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        } elseif {![get_property $cell is_clock_gate]} {
            lappend registers $pin
        }
    }
    return $registers
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc gate_parent {gate} {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
    while {1} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} {
            return $cell
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

set clock_port_net [get_nets clk]
set target [mean_arrival [branch_registers $clock_port_net]]
set gates [get_cells -filter "is_clock_gate == 1"]
set step 0.06
set delays 0
foreach level {top nested} {
    estimate_parasitics -placement
    foreach gate $gates {
        set nested [expr {[gate_parent $gate] ne ""}]
        if {$nested != ($level eq "nested")} continue
        set registers [branch_registers [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
        if {![llength $registers]} continue
        set early [expr {$target - [mean_arrival $registers]}]
        set count [expr {max(0, min(20, int(round($early / $step))))}]
        lassign [[sta::sta_to_db_inst $gate] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_delay_$delays -net_name clock_delay_net_$delays
            incr delays
        }
        utl::report [format "Gate %s: registers %.3f ns early, %d delay buffers" [get_full_name $gate] $early $count]
    }
}

# LEAF SLEW
# A leaf buffer whose registers see more than 0.19 ns at the slow corner is upsized. The slow corner's
# clock slew is about 1.4 times the typical one here, so every clock pin stays within the sign-off's
# 150 ps at the typical corner with some room for the routed wires.
estimate_parasitics -placement
set upsized 0
foreach leaf [clock_cells] {
    if {[get_property $leaf ref_name] ne "sg13g2_buf_2"} continue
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

# ROOT DELAY
# The SoC has balanced its clock to release 1.2's mean insertion, 3.746 ns at the slow corner at this
# stage on placement wires. A tree whose free branch comes out shallower misses it, and with the 6-slot
# caches it came out 0.47 ns early. Buffers between the clock port and the root move every sink by the
# same delay, so they are added one at a time until the register mean reaches that figure, and skew
# and the register-to-register timing are unchanged. The session holds the slow and the fast corner,
# so the late arrival, which is the slow corner's with the 5% late derate, stands for the mean.
set insertion_target 3.746
set root_step 0.06
set registers {}
foreach pin [sta::all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend registers $pin
    }
}

proc late_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins] / 1.05}]
}

lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set root_buffers 0
estimate_parasitics -placement
while {[late_mean $registers] < $insertion_target - $root_step / 2.0 && $root_buffers < 20} {
    set loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {($port_x + 20000) / double($dbu)}] [expr {$port_y / double($dbu)}]] \
        -buffer_name clock_root_$root_buffers -net_name clock_root_net_$root_buffers
    incr root_buffers
    estimate_parasitics -placement
}
utl::report [format "Root delay: %d buffers, register mean %.3f ns against %.3f ns" $root_buffers \
    [late_mean $registers] $insertion_target]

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
