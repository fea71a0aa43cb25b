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

# STAGE GROUPS
# Every register of the block belongs to the first group whose pattern matches its name, and a stage
# is every path from a register's CLK pin to the D pin of a register of one group. Numbers are the
# pipeline stages of the line timing. Register clones keep their original's name as a prefix.
set groups {
    "0 input register"           {u_input.*}
    "1 line control"             {u_line.*}
    "2 mesh read and multiply"   {u_mesh_fetch.near* u_mesh_fetch.step_ahead* u_mesh_fetch.difference* u_mesh_fetch.partial*
                                  u_mesh_fetch.top_value* u_mesh_fetch.column* u_mesh_fetch.phase* u_mesh_fetch.busy*
                                  u_mesh_fetch.fresh* u_mesh_fetch.mesh_rd_*}
    "2 mesh pin edge"            {u_mesh.*}
    "2 V registers"              {u_mesh_fetch.v_*}
    "2 beat copy"                {u_coord_*.weight_* u_coord_*.beat2_*}
    "3 horizontal multiply-add"  {u_coord_*.source_* u_coord_*.beat3_*}
    "4 source point and clamps"  {u_coord_*.look_*}
    "5 cache copy"               {u_tap_*.u_*.need* u_tap_*.u_*.half_row* u_tap_*.u_*.xa_word* u_tap_*.u_*.xb_word*
                                  u_tap_*.u_*.invalidate_tags* u_tap_*.look_lane* u_tap_*.point_* u_tap_*.preload_run*}
    "6 tags and queue"           {u_tap_*.u_*.tag_* u_tap_*.u_*.busy* u_tap_*.u_*.slot_pending* u_tap_*.u_*.pending*
                                  u_tap_*.u_*.queue_* u_tap_*.u_*.head_row*}
    "6 read issue"               {u_tap_*.u_*.men* u_tap_*.u_*.wen* u_tap_*.u_*.ren* u_tap_*.u_*.addr* u_tap_*.u_*.din*
                                  u_tap_*.u_*.port_slot*}
    "6-10 lane pipeline"         {u_tap_*.stage_* u_tap_*.last_lane*}
    "7-8 read tracking"          {u_tap_*.u_*.read1_* u_tap_*.u_*.arrive_*}
    "8 pin edge"                 {u_band_*}
    "9 crossing"                 {u_tap_*.u_*.g_slot*}
    "11 tap select"              {u_tap_*.tap0_* u_tap_*.tap1_* u_tap_*.tap_miss*}
    "12 filter"                  {u_bilinear_*}
    "13 output"                  {u_output.*}
    "write buffer"               {u_tap_*.g_entry* u_tap_*.buffer_* u_tap_*.commit_* u_tap_*.head_odd* u_tap_*.u_write_pack.*}
    "configuration"              {u_config.*}
    "reset synchronizer"         {u_reset.*}
    "spare flops"                {spare_*}
}

# Macro input pins close the read issue and the write stages, and clock gate enables close the
# loads of the gated registers.
set pin_groups {
    "6 macro inputs"             {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM* A_DLY A_BIST*}
    "clock gate enables"         {GATE}
}

if {[info exists ::env(STAGE_EXTRA)]} {
    source $::env(STAGE_EXTRA)
}

# REGISTERS BY GROUP
set launch_pins {}
set unclassified {}
set gates {}
set macro_cells {}
array set members {}
foreach {group patterns} $groups {
    set members($group) {}
}
foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} {
        lappend macro_cells $cell
        continue
    }
    if {[string match "sg13g2_*lgcp*" [$master getName]]} {
        lappend gates $cell
        continue
    }
    if {![$master isSequential]} {
        continue
    }
    set name [get_full_name $cell]
    lappend launch_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set found ""
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found $group
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        lappend unclassified $name
    } else {
        lappend members($found) $cell
    }
}

proc unit_of {cell} {
    set unit [lindex [split [get_full_name $cell] .] 0]
    return [expr {[string match spare_* $unit] ? "spare groups" : $unit}]
}

# Endpoint pins of each group and unit: D of a register, or a macro input or clock gate enable.
set rows {}
foreach {group patterns} $groups {
    array unset by_unit
    foreach cell $members($group) {
        lappend by_unit([unit_of $cell]) {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
    if {![array size by_unit]} {
        lappend rows $group - {}
    }
    foreach unit [lsort [array names by_unit]] {
        lappend rows $group $unit $by_unit($unit)
    }
}
foreach {group pin_names} $pin_groups {
    array unset by_unit
    set cells [expr {$group eq "clock gate enables" ? $gates : $macro_cells}]
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set pin_name [get_property $pin lib_pin_name]
            foreach pattern $pin_names {
                if {[string match $pattern $pin_name] && [[sta::sta_to_db_pin $pin] getNet] ne "NULL"} {
                    lappend by_unit([unit_of $cell]) $pin
                    break
                }
            }
        }
    }
    if {![array size by_unit]} {
        lappend rows $group - {}
    }
    foreach unit [lsort [array names by_unit]] {
        lappend rows $group $unit $by_unit($unit)
    }
}

# STAGE EXCEPTION
# One max-delay check at 90% of the period, without clock latency, from every register to every
# endpoint above. The check then compares the data path from the launching clock pin plus the capture
# setup time with the limit, and ranks paths by exactly that sum, which a setup check with skew does not.
set end_pins {}
foreach {group unit pins} $rows {
    lappend end_pins {*}$pins
}
set_max_delay -ignore_clock_latency -from $launch_pins -to $end_pins $limit

# SRAM reads are outside the requirement, so they are measured the same way and only listed.
set macros {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    set wrapper [lindex [split $name .] 0]
    lappend macros $name
    set_max_delay -ignore_clock_latency -from [get_pins $name/A_CLK] -to [get_pins $wrapper.*/D] $limit
}

# WORST PATHS
# The worst path is the one with the least slack to its own max-delay check. A group that matches no
# register, or a unit whose registers no register reaches, counts as failed. Spare flops have tied
# inputs, so they have no path and are only counted.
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
        set fault [expr {[llength $to_pins] ? "no path" : "no registers"}]
        set failed 1
        if {$status ne ""} {
            set fault $status
            set failed 0
        }
        set line [format "%-26s %-18s %5d %7s %6s %7s %7.3f %7s  %-12s (%d endpoints)" $stage $unit 0 - - - \
            $limit - $fault [llength $to_pins]]
        return [list $line $failed {}]
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set start_pin [[[$worst path] start_path] pin]
    set end_pin [$worst pin]
    set start [$start_pin instance]
    set finish [$end_pin instance]
    set slack [expr {[$worst slack] * 1e9}]
    set setup [expr {[$worst margin] * 1e9}]
    set delay [expr {$limit - $slack}]
    set failed 0
    if {$status eq "" || $status eq "tied inputs"} {
        set failed [expr {$slack < 0.0}]
        set status [expr {$failed ? "over" : "ok"}]
    }
    set line [format "%-26s %-18s %5d %7.3f %6.3f %7.3f %7.3f %7.3f  %-12s %s -> %s" $stage $unit [llength $ends] \
        [expr {$delay - $setup}] $setup $delay $limit $slack $status [get_full_name $start] [get_full_name $finish]]
    return [list $line $failed [list $slack $start_pin $end_pin]]
}

set lines {}
lappend lines "Stage table of $stage_db"
lappend lines [format "corner slow, clock %s, %s, SDC %s" \
    [expr {$::clock_tree_built ? "propagated" : "ideal (no tree)"}] $parasitics $sdc_file]
lappend lines [format "period %.3f ns, limit %.3f ns (90%%), delay = data path from the launching CLK pin + setup" \
    $period $limit]
lappend lines [format "%d registers launch, %d endpoints in %d groups" [llength $launch_pins] [llength $end_pins] \
    [expr {[llength $groups] / 2 + [llength $pin_groups] / 2}]]
lappend lines ""
lappend lines [format "%-26s %-18s %5s %7s %6s %7s %7s %7s  %-12s %s" \
    stage unit ends data setup delay limit slack status "worst path"]

set failures 0
set worst_paths {}
set stage_worst [dict create]
foreach {group unit pins} $rows {
    set status [expr {$group eq "spare flops" ? "tied inputs" : ""}]
    lassign [measure $group $unit $launch_pins $pins $status] line failed worst
    lappend lines $line
    incr failures $failed
    if {[llength $worst] && (![dict exists $stage_worst $group] || [lindex $worst 0] < [lindex [dict get $stage_worst $group] 0])} {
        dict set stage_worst $group $worst
    }
}

foreach macro $macros {
    set wrapper [lindex [split $macro .] 0]
    lassign [measure "sram read (aside)" $wrapper [get_pins $macro/A_CLK] [get_pins $wrapper.*/D] "left aside"] line
    lappend lines $line
}

# RESULT
lappend lines ""
foreach name $unclassified {
    lappend lines "register in no group: $name"
}
incr failures [llength $unclassified]
if {$failures} {
    lappend lines "$failures entries over the limit, without a path or in no group"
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
dict for {group worst} $stage_worst {
    lassign $worst slack start_pin end_pin
    set stream [open $paths_file a]
    puts $stream "STAGE $group"
    close $stream
    report_checks -path_delay max -from $start_pin -to $end_pin -format full_clock_expanded -digits 3 >> $paths_file
}

exit [expr {$failures ? 1 : 0}]
