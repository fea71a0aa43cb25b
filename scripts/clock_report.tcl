source flow/common.tcl

# DATABASE AND CORNER
set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$results_dir/6_final.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set report_dir [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "build/clock_report"}]
file mkdir $report_dir
set report_file $report_dir/clock_$corner.rpt
file delete $report_file
set fanout_limit 8

# Each corner runs in a session of its own, so that no figure mixes the delays of two corners.
switch $corner {
    slow {
        set cell_suffix slow_1p08V_125C
        set sram_suffix slow_1p08V_125C
    }
    typ {
        set cell_suffix typ_1p20V_25C
        set sram_suffix typ_1p20V_25C
    }
    fast {
        set cell_suffix fast_1p32V_m40C
        set sram_suffix fast_1p32V_m55C
    }
    default {
        error "CLOCK_CORNER must be slow, typ or fast, not $corner"
    }
}
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $clock_db
set block [ord::get_db_block]

# The clocks are propagated on every database, so that a missing tree shows as a structural fault
# below rather than as ideal arrivals.
set ::clock_tree_built 1
read_constraints

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimate_parasitics -global_routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement"
}

# CELL CLASSES
set repeaters {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $repeaters $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set repeaters $name [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
    }
}
# Gates are kept under their database names, which hold brackets that a pattern would read as a set.
set clock_gates {}
set gate_cells {}
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
    set gate_name [[sta::sta_to_db_inst $gate] getName]
    dict set clock_gates $gate_name 1
    dict set gate_cells $gate_name $gate
}

# TREE TRACE
# Walks from a clock net up to the port or to a clock gate. The result is the root (the port, a gate
# instance, or what stopped the walk) and the number of repeaters passed on the way.
set traced {}
set clock_nets {}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc trace_net {net} {
    global traced clock_nets repeaters clock_gates
    set name [$net getName]
    if {[dict exists $traced $name]} {
        return [dict get $traced $name]
    }
    dict set clock_nets $name $net
    set driver [$net getFirstOutput]
    set result {undriven 0}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list port:[$bterm getName] 0]
            set driver "NULL"
        }
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inst_name [$inst getName]
        if {[dict get $repeaters [[$inst getMaster] getName]]} {
            set input [repeater_input $inst]
            if {$input ne "NULL"} {
                lassign [trace_net $input] root levels
                set result [list $root [expr {$levels + 1}]]
            }
        } elseif {[dict exists $clock_gates $inst_name]} {
            set input [[$inst findITerm CLK] getNet]
            if {$input ne "NULL"} {
                trace_net $input
            }
            set result [list $inst_name 0]
        } else {
            set result [list logic:$inst_name 0]
        }
    }
    dict set traced $name $result
    return $result
}

# REGISTER CLOCK PINS
set registers {}
set macros {}
set unclocked {}
set on_port {}
set no_tree {}
set off_tree {}
foreach pin [sta::all_registers -clock_pins] {
    set pin_name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set is_macro [[$inst getMaster] isBlock]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![llength [get_property $pin clocks]]} {
        lappend unclocked $pin_name
        continue
    }
    lassign [trace_net $net] root levels
    set branch [expr {[string match port:* $root] ? "ungated" : $root}]
    if {$root ne "port:clk" && ![dict exists $clock_gates $root]} {
        lappend off_tree "$pin_name ($root)"
    } elseif {$levels == 0 && $root eq "port:clk"} {
        lappend on_port $pin_name
    } elseif {$levels == 0} {
        lappend no_tree "$pin_name ($root)"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set arrival [expr {($early + $late) / 2.0}]
    if {$is_macro} {
        dict set macros [$inst getName] [list $arrival $branch]
    } else {
        dict set registers [$inst getName] [list $arrival $branch]
    }
}

# Every clock gate hangs on the clock port or on the branch of another gate, whose own input is checked
# in the same loop
foreach gate [dict keys $clock_gates] {
    set input [[[$block findInst $gate] findITerm CLK] getNet]
    set root [expr {$input eq "NULL" ? "unconnected" : [lindex [trace_net $input] 0]}]
    if {$root ne "port:clk" && ![dict exists $clock_gates $root]} {
        lappend off_tree $gate/CLK
    }
}

proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc group_arrivals {pattern} {
    global registers
    set values {}
    dict for {name entry} $registers {
        if {[string match $pattern $name]} {
            lappend values [lindex $entry 0]
        }
    }
    return $values
}

# CLOCK NETS
# Antenna diodes are not counted as sinks, as in the sign-off's fanout rule. The antenna repair puts up
# to six of them on one trunk net, where they add about 1 fF each.
set fanout_worst 0
set fanout_over {}
set diodes 0
dict for {name net} $clock_nets {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr diodes
            continue
        }
        incr sinks
    }
    set fanout_worst [expr {max($fanout_worst, $sinks)}]
    if {$sinks > $fanout_limit} {
        lappend fanout_over "$name ($sinks)"
    }
}

# REPORT
set clock [sta::find_clock clk]
set lines {}
lappend lines "Clock report of $clock_db"
lappend lines [format "corner %s, clock clk %s, %s" $corner \
    [expr {[$clock is_propagated] ? "propagated" : "ideal"}] $parasitics]
lappend lines "arrival = mean of early and late arrival of the rising edge at the clock pin, in ns"
lappend lines ""

set all_arrivals {}
dict for {name entry} $registers {
    lappend all_arrivals [lindex $entry 0]
}
set mean 0.0
lappend lines [format "%-46s %6s %8s %8s %8s %8s %8s" group registers min mean max spread "vs mean"]
if {[llength $all_arrivals]} {
    lassign [summary $all_arrivals] count low mean high spread
    lappend lines [format "%-46s %6d %8.3f %8.3f %8.3f %8.3f" "all registers" $count $low $mean $high $spread]

    set branches {}
    dict for {name entry} $registers {
        dict lappend branches [lindex $entry 1] [lindex $entry 0]
    }
    foreach branch [lsort [dict keys $branches]] {
        lassign [summary [dict get $branches $branch]] count low branch_mean high spread
        lappend lines [format "%-46s %6d %8.3f %8.3f %8.3f %8.3f %+8.3f" "branch $branch" $count $low $branch_mean \
            $high $spread [expr {$branch_mean - $mean}]]
    }

    # Port registers
    foreach {label pattern} {"input register u_input" u_input.* "output register u_output" u_output.*} {
        set values [group_arrivals $pattern]
        if {![llength $values]} {
            lappend lines [format "%-46s %6d" $label 0]
            continue
        }
        lassign [summary $values] count low group_mean high spread
        lappend lines [format "%-46s %6d %8.3f %8.3f %8.3f %8.3f %+8.3f" $label $count $low $group_mean $high $spread \
            [expr {$group_mean - $mean}]]
    }
}

lappend lines ""
lappend lines [format "%-46s %8s %9s %8s %8s" macro A_CLK registers mean offset]
set gated_macros {}
dict for {macro entry} $macros {
    lassign $entry arrival branch
    set wrapper [lindex [split $macro .] 0]
    if {$branch ne "ungated"} {
        lappend gated_macros "$macro ($branch)"
    }
    dict for {name register} $registers {
        if {[string match $wrapper.* $name] && [lindex $register 1] ne "ungated"} {
            lappend gated_macros "$name ([lindex $register 1])"
        }
    }
    set values [group_arrivals $wrapper.*]
    if {![llength $values]} {
        lappend lines [format "%-46s %8.3f %9d" $macro $arrival 0]
        continue
    }
    lassign [summary $values] count low wrapper_mean high spread
    lappend lines [format "%-46s %8.3f %9d %8.3f %+8.3f" $macro $arrival $count $wrapper_mean [expr {$arrival - $wrapper_mean}]]
}

# The enable of a gate is launched by registers near the mean and checked at the gate's own clock pin
lappend lines ""
lappend lines [format "%-46s %8s %9s %8s %8s" "clock gate" CLK registers mean offset]
foreach gate [lsort [dict keys $clock_gates]] {
    set pin [get_pins -of_objects [dict get $gate_cells $gate] -filter "lib_pin_name == CLK"]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set values {}
    dict for {name entry} $registers {
        if {[lindex $entry 1] eq $gate} {
            lappend values [lindex $entry 0]
        }
    }
    if {![llength $values]} {
        lappend lines [format "%-46s %8.3f %9d" $gate $arrival 0]
        continue
    }
    lassign [summary $values] count low branch_mean high spread
    lappend lines [format "%-46s %8.3f %9d %8.3f %+8.3f" $gate $arrival $count $branch_mean [expr {$arrival - $branch_mean}]]
}

# TREE BY LEVEL
# Level 1 is a cell on the port net, and a gate takes a level like a buffer. An arrival is taken at the
# cell's output, and wire is the routed length of the net that the cell drives.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set length 0
    set previous {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
                    + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set sta_cells {}
foreach cell [get_cells *] {
    dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
set by_level {}
set walk [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $walk]} {
    set walk [lassign $walk entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set is_gate [dict exists $clock_gates [$inst getName]]
        if {!$is_gate && ![dict get $repeaters $master]} continue
        if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} continue
        set output_pin [get_pins -of_objects [dict get $sta_cells [$inst getName]] -filter "direction == output"]
        set arrival [expr {([get_property $output_pin arrival_min_rise] + [get_property $output_pin arrival_max_rise]) / 2.0}]
        set output_net [[sta::sta_to_db_pin $output_pin] getNet]
        set wire 0.0
        if {$output_net ne "NULL"} {
            set wire [wire_length $output_net]
        }
        set level [expr {$depth + 1}]
        dict lappend by_level $level [list $master $arrival $wire]
        if {$output_net ne "NULL"} {
            lappend walk [list $output_net $level]
        }
    }
}
lappend lines ""
lappend lines [format "%-5s %6s %10s %9s %8s %8s  %s" level cells "wire um" arrival min max masters]
foreach level [lsort -integer [dict keys $by_level]] {
    set masters {}
    set arrivals {}
    set wire 0.0
    foreach cell [dict get $by_level $level] {
        lassign $cell master arrival length
        dict incr masters [string map {sg13g2_ {}} $master]
        lappend arrivals $arrival
        set wire [expr {$wire + $length}]
    }
    lassign [summary $arrivals] count low level_mean high spread
    lappend lines [format "%-5d %6d %10.0f %9.3f %8.3f %8.3f  %s" $level $count $wire $level_mean $low $high \
        [join [lmap {master number} $masters {set x "$master $number"}] ", "]]
}

# STRUCTURE
set faults 0
lappend lines ""
lappend lines [format "clock pins: %d registers, %d macros" [dict size $registers] [dict size $macros]]
lappend lines [format "clock nets: %d, worst fanout %d, limit %d, antenna diodes %d" [dict size $clock_nets] $fanout_worst \
    $fanout_limit $diodes]
foreach {label list} [list \
        "unclocked" $unclocked \
        "not reached from port clk" $off_tree \
        "on the port net" $on_port \
        "no tree buffer" $no_tree \
        "clock nets over the fanout limit" $fanout_over \
        "macro or pin-edge register gated" $gated_macros] {
    lappend lines [format "%-34s %d" "$label:" [llength $list]]
    foreach item [lrange $list 0 9] {
        lappend lines "  $item"
    }
    if {[llength $list] > 10} {
        lappend lines "  ... [expr {[llength $list] - 10}] more"
    }
    incr faults [llength $list]
}
if {![$clock is_propagated] || ![dict size $registers]} {
    lappend lines "no propagated clock reaches a register"
    incr faults
}

# INSERTION AGAINST THE RELEASE
# The SoC balances its tree to the block's mean insertion, so a new layout must keep it within a
# tolerance of the figure that the SoC was last balanced to, at the same stage and parasitics.
if {[info exists ::env(CLOCK_REFERENCE_MEAN)] && $::env(CLOCK_REFERENCE_MEAN) ne ""} {
    set reference $::env(CLOCK_REFERENCE_MEAN)
    set tolerance [expr {[info exists ::env(CLOCK_TOLERANCE)] ? $::env(CLOCK_TOLERANCE) : 0.1}]
    set offset [expr {$mean - $reference}]
    set verdict [expr {abs($offset) <= $tolerance ? "PASS" : "FAIL"}]
    lappend lines [format "mean insertion %s: %.3f ns against %.3f ns, %+.3f ns, tolerance %.3f ns" \
        $verdict $mean $reference $offset $tolerance]
    if {$verdict eq "FAIL"} {
        incr faults
    }
}

lappend lines ""
lappend lines [expr {$faults ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
set report [open $report_file w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

exit [expr {$faults ? 1 : 0}]
