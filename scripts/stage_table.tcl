source flow/common.tcl

# DATABASE
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$results_dir/6_final.odb"}]
if {[info exists ::env(STAGE_SDC)]} {
    set sdc_file $::env(STAGE_SDC)
}
set report_file [expr {[info exists ::env(STAGE_REPORT)] ? $::env(STAGE_REPORT) : "build/stage_table/stage_table.rpt"}]
set paths_file [file rootname $report_file]_paths.rpt
file mkdir [file dirname $report_file]
file delete $report_file $paths_file

# SLOW CORNER
# The session holds the slow corner alone, so that no delay below comes from another corner.
define_corners slow
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $stage_db
set block [ord::get_db_block]

# CLOCK TREE
# The tree counts as built when the clock port drives no register, macro or clock gate directly.
set direct_sinks 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ([$master isSequential] || [$master isBlock])} {
        incr direct_sinks
    }
}
set ::clock_tree_built [expr {$direct_sinks == 0}]
read_constraints

# PARASITICS
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
    set parasitics "SPEF $::env(STAGE_SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimate_parasitics -global_routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement"
}

set period [get_property [get_clocks clk] period]
set limit [expr {0.9 * $period}]

# STAGES
# Patterns name register instances, and a stage runs from their CLK pins to their D pins. In each
# unit %u becomes left0, left1, right0 or right1, %c its camera and %l its lane. Synthesis merges the
# beat copies of the four coordinate units, so those registers are matched in any unit.
set stages {
    "2-3"        {u_mesh_fetch.v_%c_* u_coord_%u.weight_* u_coord_*.beat2_*}  {u_coord_%u.source_* u_coord_%u.beat3_*}
    "3-4"        {u_coord_%u.source_* u_coord_*.beat3_*}                       {u_coord_%u.look_*}
    "row to 3-4" {u_line.*}                                                    {u_coord_%u.source_* u_coord_%u.look_*}
    "11-12"      {u_tap_%c.tap%l_*}                                            {u_bilinear_%u.*}
    "12-13"      {u_bilinear_%u.*}                                             {u_output.m_axis_tdata*}
}
set units {left0 left1 right0 right1}
if {[info exists ::env(STAGE_EXTRA)]} {
    source $::env(STAGE_EXTRA)
}

proc unit_pins {patterns unit pin} {
    set camera [string range $unit 0 end-1]
    set lane [string index $unit end]
    set pins {}
    foreach pattern $patterns {
        set name [string map [list %u $unit %c $camera %l $lane] $pattern]
        foreach found [get_pins -quiet $name/$pin] {
            lappend pins $found
        }
    }
    return $pins
}

# STAGE EXCEPTIONS
# Each stage gets its own max-delay check at 90% of the period, without clock latency. The check
# then compares the data path from the launching clock pin plus the capture setup time with the
# limit, and ranks paths by exactly that sum, which a setup check with skew does not.
foreach {stage from to} $stages {
    set from_all {}
    set to_all {}
    foreach unit $units {
        lappend from_all {*}[unit_pins $from $unit CLK]
        lappend to_all {*}[unit_pins $to $unit D]
    }
    if {[llength $from_all] && [llength $to_all]} {
        set_max_delay -ignore_clock_latency -from [lsort -unique $from_all] -to [lsort -unique $to_all] $limit
    }
}

# SRAM reads are outside the requirement, so they are measured the same way and only listed.
set macros {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    set wrapper [lindex [split $name .] 0]
    lappend macros $name
    set_max_delay -ignore_clock_latency -from [get_pins $name/A_CLK] -to [get_pins $wrapper.*/D] $limit
}

# WORST PATHS
# The worst path is the one with the least slack to its own max-delay check. A stage that matches no
# register or no path in a unit counts as failed.
proc measure {stage unit from_pins to_pins status} {
    global limit
    set ends {}
    if {[llength $from_pins] && [llength $to_pins]} {
        foreach end [find_timing_paths -from $from_pins -to $to_pins -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end is_path_delay]} {
                lappend ends $end
            }
        }
    }
    if {![llength $ends]} {
        set fault [expr {[llength $from_pins] && [llength $to_pins] ? "no path" : "no registers"}]
        set line [format "%-11s %-10s %5d %7s %6s %7s %7.3f %7s  %-12s (%d from, %d to)" $stage $unit 0 - - - \
            $limit - $fault [llength $from_pins] [llength $to_pins]]
        return [list $line 1 {}]
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set start [[[[$worst path] start_path] pin] instance]
    set finish [[$worst pin] instance]
    set slack [expr {[$worst slack] * 1e9}]
    set setup [expr {[$worst margin] * 1e9}]
    set delay [expr {$limit - $slack}]
    set failed 0
    if {$status eq ""} {
        set failed [expr {$slack < 0.0}]
        set status [expr {$failed ? "over" : "ok"}]
    }
    set line [format "%-11s %-10s %5d %7.3f %6.3f %7.3f %7.3f %7.3f  %-12s %s -> %s" $stage $unit [llength $ends] \
        [expr {$delay - $setup}] $setup $delay $limit $slack $status [get_full_name $start] [get_full_name $finish]]
    return [list $line $failed [list $slack [get_full_name $start] [get_full_name $finish]]]
}

set lines {}
lappend lines "Stage table of $stage_db"
lappend lines [format "corner slow, clock %s, %s, SDC %s" \
    [expr {$::clock_tree_built ? "propagated" : "ideal (no tree)"}] $parasitics $sdc_file]
lappend lines [format "period %.3f ns, limit %.3f ns (90%%), delay = data path from the launching CLK pin + setup" \
    $period $limit]
lappend lines ""
lappend lines [format "%-11s %-62s %s" stage from to]
foreach {stage from to} $stages {
    lappend lines [format "%-11s %-62s %s" $stage $from $to]
}
lappend lines [format "%-11s %-62s %s" "sram read" "A_CLK of each macro" "its wrapper's registers"]
lappend lines ""
lappend lines [format "%-11s %-10s %5s %7s %6s %7s %7s %7s  %-12s %s" \
    stage unit ends data setup delay limit slack status "worst path"]

set failures 0
set worst_paths {}
foreach {stage from to} $stages {
    set stage_worst {}
    foreach unit $units {
        lassign [measure $stage $unit [unit_pins $from $unit CLK] [unit_pins $to $unit D] ""] line failed worst
        lappend lines $line
        incr failures $failed
        if {[llength $worst] && (![llength $stage_worst] || [lindex $worst 0] < [lindex $stage_worst 0])} {
            set stage_worst $worst
        }
    }
    if {[llength $stage_worst]} {
        lappend worst_paths $stage $stage_worst
    }
}

foreach macro $macros {
    set wrapper [lindex [split $macro .] 0]
    set label [string map {u_band_ "" u_ ""} $wrapper]
    lassign [measure "sram read" $label [get_pins $macro/A_CLK] [get_pins $wrapper.*/D] "left aside"] line
    lappend lines $line
}

# RESULT
lappend lines ""
if {$failures} {
    lappend lines "$failures stage and unit entries over the limit or without a path"
    lappend lines "STAGE TABLE FAIL"
} else {
    lappend lines "STAGE TABLE PASS"
}
set report [open $report_file w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

# WORST PATH OF EACH STAGE
foreach {stage worst} $worst_paths {
    lassign $worst slack start finish
    set stream [open $paths_file a]
    puts $stream "STAGE $stage"
    close $stream
    report_checks -path_delay max -from [get_pins $start/CLK] -to [get_pins $finish/D] \
        -format full_clock_expanded -digits 3 >> $paths_file
}

exit [expr {$failures ? 1 : 0}]
