source flow/common.tcl

set stages {
    1_synth 2_1_floorplan 2_2_scan_replace 2_3_pdn 3_1_place_global 3_1_spares 3_2_scan_stitch 3_3_place_detail
    3_4_clone 4_1_cts 4_2_cts_repair 5_1_grt 5_2_route 5_3_fill 5_4_eco 5_5_eco 5_6_reroute 6_final
}
set causes {{abc buffers} {dead logic} {tie cells} {port buffers} spares {timing repair} clones {clock tree} {hold buffers} antenna {eco buffers}}
set report_file [expr {[info exists ::env(GROWTH_REPORT)] ? $::env(GROWTH_REPORT) : "build/cell_growth.rpt"}]

# Fill cells are not placed cells, and macros are counted apart.
proc placed_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        dict set cells [$inst getName] [$master getName]
    }
    return $cells
}

proc cause_of {stage name master added} {
    if {$stage eq "3_1_spares" && [string match spare_* $name]} { return spares }
    if {[string match sg13g2_antennanp* $master]} { return antenna }
    if {[string match sg13g2_tie* $master]} { return {tie cells} }
    if {[string match hold* $name]} { return {hold buffers} }
    switch -glob -- $stage {
        2_1_* {
            if {$added} { return "" }
            return [expr {[string match sg13g2_buf_* $master] ? {abc buffers} : {dead logic}}]
        }
        3_1_* - 3_2_* {
            if {[regexp {^(input|output|scan_in_buffer_|scan_out_buffer_)[0-9]+$} $name]} { return {port buffers} }
        }
        3_3_* - 4_2_* - 5_1_* {
            if {[regexp {^(fanout|wire|max_cap|max_length|rebuffer|split|load_slew)[0-9]+$} $name]} { return {timing repair} }
        }
        3_4_* { return clones }
        4_1_* { return {clock tree} }
        5_4_* - 5_5_* {
            if {[regexp {^(wire|macro_out|max_length|fanout|rebuffer|split)[0-9]+$} $name]} { return {eco buffers} }
        }
    }
    return ""
}

# STAGE BY STAGE
set previous ""
set table {}
set failures 0
foreach stage $stages {
    set path $results_dir/$stage.odb
    if {$stage eq "6_final" && [info exists ::env(GROWTH_FINAL_DB)]} {
        set path $::env(GROWTH_FINAL_DB)
    }
    if {![file exists $path]} {
        puts "CELL GROWTH FAIL: $path is missing"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set cells [placed_cells [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
    if {$previous eq ""} {
        set first [dict size $cells]
        set previous $cells
        continue
    }
    dict for {name master} $cells {
        if {![dict exists $previous $name]} {
            set cause [cause_of $stage $name $master 1]
            if {$cause eq ""} {
                puts "unclassified: $stage added $name ($master)"
                incr failures
                continue
            }
            dict incr table $cause,$stage
        }
    }
    dict for {name master} $previous {
        if {![dict exists $cells $name]} {
            set cause [cause_of $stage $name $master 0]
            if {$cause eq ""} {
                puts "unclassified: $stage removed $name ($master)"
                incr failures
                continue
            }
            dict incr table $cause,$stage -1
        }
    }
    set previous $cells
}
set final [dict size $previous]

# REPORT
set out [open $report_file w]
puts $out [format "%-14s %7s  %s" cause cells "stages"]
puts $out [format "%-14s %7d  %s" synthesized $first 1_synth]
set sum $first
foreach cause $causes {
    set count 0
    set where {}
    dict for {key value} $table {
        lassign [split $key ,] key_cause key_stage
        if {$key_cause eq $cause} {
            incr count $value
            lappend where "$key_stage $value"
        }
    }
    incr sum $count
    puts $out [format "%-14s %+7d  %s" $cause $count [join $where ", "]]
}
puts $out [format "%-14s %7d  %s" placed $final 6_final]
close $out
puts [read [open $report_file]]

if {$sum != $final} {
    puts "CELL GROWTH FAIL: the causes add up to $sum, the final database holds $final"
    exit 1
}
if {$failures} {
    puts "CELL GROWTH FAIL: $failures cells without a cause"
    exit 1
}
puts "CELL GROWTH PASS"
exit 0
