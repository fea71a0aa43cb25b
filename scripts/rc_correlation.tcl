source flow/common.tcl

# SETTINGS
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set step [setting RC_STEP extract]
set rc_dir [setting RC_DIR build/rc]
set routed_db [setting RC_ROUTED_DB $results_dir/5_3_fill.odb]
set route_db [setting RC_GRT_DB $results_dir/5_1_grt.odb]
set net_file $rc_dir/extracted_nets.txt
set timing_file $rc_dir/extracted_timing.txt
set rc_file $rc_dir/rc.tcl
file mkdir $rc_dir
set started [clock seconds]

set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set via_layers {Via1 Via2 Via3 Via4}
set fixed_vias {TopVia1 TopVia2}

proc fail {message} {
    puts "RC CORRELATION FAIL: $message"
    exit 1
}

# PLATFORM VALUES
set platform_rc {}
set channel [open $platform_dir/setRC.tcl r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
        dict set platform_rc $layer [list $res $cap]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via res]} {
        dict set platform_rc $via [list $res 0.0]
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> type res cap]} {
        dict set platform_rc wire_$type [list $res $cap]
    }
}
close $channel
foreach name [concat $metal_layers $via_layers $fixed_vias wire_signal wire_clock] {
    if {![dict exists $platform_rc $name]} {
        fail "no value for $name in the platform setRC.tcl"
    }
}

# NET NAMES
# Some clone nets hold escaped brackets in the database itself, which the SPEF writer leaves as they
# are. Names on both sides are therefore compared with every backslash escape removed.
proc plain_name {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

# SPEF TOTALS
# Returns the wire capacitance (fF) and the summed resistance (ohm) of every net. Coupling capacitance
# counts in full on each side, as the timer grounds it when it reads the SPEF.
proc spef_totals {file} {
    set channel [open $file r]
    fconfigure $channel -buffersize 1048576
    set totals {}
    set names {}
    set cap_scale 1000.0
    set res_scale 1.0
    set section ""
    set net ""
    set bad 0
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            {\*C_UNIT *} {
                lassign [split $line " "] - value unit
                set cap_scale [expr {$value * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
            }
            {\*R_UNIT *} {
                lassign [split $line " "] - value unit
                set res_scale [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
            }
            {\*NAME_MAP*} {
                set section map
            }
            {\*PORTS*} - {\*CONN*} - {\*CAP*} {
                set section ""
            }
            {\*D_NET *} {
                lassign [split [string trim $line] " "] - name cap
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                set net [plain_name $name]
                set net_cap [expr {$cap * $cap_scale}]
                set net_res 0.0
                set section ""
            }
            {\*RES*} {
                set section res
            }
            {\*END*} {
                if {$net ne ""} {
                    dict set totals $net [list $net_cap $net_res]
                }
                set net ""
                set section ""
            }
            default {
                if {$section eq "res" && $line ne ""} {
                    set value [lindex [split [string trim $line] " "] 3]
                    if {[string is double -strict $value]} {
                        set net_res [expr {$net_res + $value * $res_scale}]
                    } else {
                        incr bad
                    }
                } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
                    dict set names $index $name
                }
            }
        }
    }
    close $channel
    if {$bad} {
        fail "$bad unparsed resistor lines in $file"
    }
    if {![dict size $totals]} {
        fail "no nets in $file"
    }
    return $totals
}

# ESTIMATED NETS
# The estimate writes one SPEF a corner with the same wires, so only the slow one is kept.
proc estimate_totals {mode file} {
    estimate_parasitics -$mode -spef_file $file
    file delete [file rootname $file]_fast.spef
    spef_totals [file rootname $file]_slow.spef
}

# STATISTICS
proc percentile {sorted fraction} {
    set position [expr {$fraction * ([llength $sorted] - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min($low + 1, [llength $sorted] - 1)}]
    set weight [expr {$position - $low}]
    expr {(1.0 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}
}

proc ratio_stats {ratios} {
    if {![llength $ratios]} {
        return [list 0 - - -]
    }
    set sorted [lsort -real $ratios]
    list [llength $sorted] [percentile $sorted 0.1] [percentile $sorted 0.5] [percentile $sorted 0.9]
}

proc stats_columns {stats} {
    lassign $stats count low median high
    if {!$count} {
        return [format "%7d %6s %6s %6s" 0 - - -]
    }
    format "%7d %6.2f %6.2f %6.2f" $count $low $median $high
}

# ESTIMATE AGAINST EXTRACTION
# Each row holds type, routed length, extracted capacitance and resistance, then the estimate before and
# after the fit. Below 100 um the estimate is dominated by its pin-access model, so long signal nets
# are listed apart.
proc comparison_lines {rows labels} {
    set ratios {}
    dict for {name row} $rows {
        lassign $row type length cap res cap_before res_before cap_after res_after
        set groups [list $type]
        if {$type eq "signal" && $length >= 100.0} {
            lappend groups long
        }
        foreach group $groups {
            if {$cap > 0} {
                dict lappend ratios $group,cap,before [expr {$cap_before / $cap}]
                dict lappend ratios $group,cap,after [expr {$cap_after / $cap}]
            }
            if {$res > 0} {
                dict lappend ratios $group,res,before [expr {$res_before / $res}]
                dict lappend ratios $group,res,after [expr {$res_after / $res}]
            }
        }
    }
    set lines [list [format "%-26s %27s %27s" "" {*}$labels]]
    lappend lines [format "%-26s %7s %6s %6s %6s %7s %6s %6s %6s" "" nets p10 median p90 nets p10 median p90]
    foreach {group label} {signal signal long "signal 100 um or more" clock clock} {
        foreach quantity {cap res} {
            set columns {}
            foreach state {before after} {
                set key $group,$quantity,$state
                lappend columns [stats_columns [ratio_stats [expr {[dict exists $ratios $key] ? [dict get $ratios $key] : {}}]]]
            }
            lappend lines [format "%-26s %s %s" "$label $quantity" {*}$columns]
        }
    }
    return $lines
}

# LEAST SQUARES
# Solves the normal equations of y = sum(coefficient * x) through the origin, by Gaussian elimination
# with partial pivoting.
proc least_squares {rows size} {
    for {set i 0} {$i < $size} {incr i} {
        set b($i) 0.0
        for {set j 0} {$j < $size} {incr j} {
            set a($i,$j) 0.0
        }
    }
    foreach row $rows {
        lassign $row x y
        for {set i 0} {$i < $size} {incr i} {
            set xi [lindex $x $i]
            if {$xi == 0} {
                continue
            }
            set b($i) [expr {$b($i) + $xi * $y}]
            for {set j 0} {$j < $size} {incr j} {
                set a($i,$j) [expr {$a($i,$j) + $xi * [lindex $x $j]}]
            }
        }
    }
    for {set k 0} {$k < $size} {incr k} {
        set pivot $k
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            if {abs($a($i,$k)) > abs($a($pivot,$k))} {
                set pivot $i
            }
        }
        if {$a($pivot,$k) == 0} {
            return {}
        }
        if {$pivot != $k} {
            for {set j 0} {$j < $size} {incr j} {
                lassign [list $a($k,$j) $a($pivot,$j)] a($pivot,$j) a($k,$j)
            }
            lassign [list $b($k) $b($pivot)] b($pivot) b($k)
        }
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            set factor [expr {$a($i,$k) / $a($k,$k)}]
            for {set j $k} {$j < $size} {incr j} {
                set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
            }
            set b($i) [expr {$b($i) - $factor * $b($k)}]
        }
    }
    set solution [lrepeat $size 0.0]
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum $b($i)
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - $a($i,$j) * [lindex $solution $j]}]
        }
        lset solution $i [expr {$sum / $a($i,$i)}]
    }
    return $solution
}

# TIMING SUMMARY
proc timing_summary {} {
    set arrivals 0.0
    set pins [all_registers -clock_pins]
    foreach pin $pins {
        set arrivals [expr {$arrivals + [get_property $pin arrival_max_rise]}]
    }
    list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
        [expr {[llength $pins] ? $arrivals / [llength $pins] : 0.0}]
}

proc timing_header {} {
    list "worst setup and hold slack, mean clock arrival at the registers (ns)" \
        [format "%-28s %9s %9s %9s" parasitics setup hold clock]
}

proc timing_line {label summary} {
    lassign $summary setup hold arrival
    format "%-28s %9.3f %9.3f %9.3f" $label $setup $hold $arrival
}

proc write_lines {file lines} {
    set channel [open $file w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
}

if {$step eq "extract"} {
    # ROUTED DATABASE
    read_libraries
    read_db $routed_db
    set ::clock_tree_built 1
    read_constraints
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # EXTRACTION
    # Extraction fills the database but leaves the timer without parasitics in this OpenROAD build, so
    # the result is written as SPEF and read back. RC_SKIP_READ_SPEF=1 leaves out the read to show the
    # annotation check failing.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $rc_dir/extracted.spef
    if {[setting RC_SKIP_READ_SPEF 0] != 1} {
        read_spef $rc_dir/extracted.spef
    }

    # ANNOTATION
    # Dummy clock loads drive no net and are never annotated, so only drivers of routed nets count.
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no parasitic annotation report"
    }
    set missing 0
    set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*)$} $annotation] 1]
    foreach pin_name [split [string trim $listing] \n] {
        set pin_name [string trim $pin_name]
        if {$pin_name eq "" || [string match Found* $pin_name]} {
            break
        }
        set separator [string last / $pin_name]
        if {$separator < 0} {
            set net [[$block findBTerm $pin_name] getNet]
        } else {
            set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
            set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            incr missing
        }
    }
    if {$missing > 0} {
        fail "$missing drivers of routed nets unannotated after extraction ($unannotated unannotated in all)"
    }
    set extracted_timing [timing_summary]
    set channel [open $timing_file w]
    puts $channel $extracted_timing
    close $channel

    # EXTRACTED NETS
    set extracted [spef_totals $rc_dir/extracted.spef]

    # ROUTED LENGTHS
    # Lengths follow the wire centre lines from point to point, and vias are counted by cut layer.
    # Patches are left out. Decoder opcodes 0 to 3 start a path, 4 and 5 are points, 6 and 7 are vias
    # and 12 ends the wire.
    set decoder [odb::dbWireDecoder]
    set nets {}
    set no_extraction 0
    foreach net [$block getNets] {
        set type [string tolower [$net getSigType]]
        set wire [$net getWire]
        if {$type ni {signal clock} || $wire eq "NULL"} {
            continue
        }
        set lengths {}
        set vias {}
        set layer ""
        set last ""
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
            switch $opcode {
                0 - 1 - 2 - 3 {
                    set layer [[$decoder getLayer] getName]
                    set last ""
                }
                4 - 5 {
                    set point [$decoder getPoint]
                    if {$last ne ""} {
                        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    }
                    set last $point
                }
                6 - 7 {
                    set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                    dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
                    set layer [[$decoder getLayer] getName]
                }
            }
        }
        set name [plain_name [$net getName]]
        if {[dict exists $nets $name]} {
            fail "two routed nets read as $name"
        }
        if {![dict exists $extracted $name] || [lindex [dict get $extracted $name] 0] <= 0} {
            incr no_extraction
            continue
        }
        lassign [dict get $extracted $name] cap res
        set row [list $type $cap $res]
        foreach layer $metal_layers {
            lappend row [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) / double($dbu)}]
        }
        foreach via $via_layers {
            lappend row [expr {[dict exists $vias $via] ? [dict get $vias $via] : 0}]
        }
        dict set nets $name $row
    }
    if {$no_extraction > 0} {
        fail "$no_extraction routed nets have no extracted capacitance"
    }
    set channel [open $net_file w]
    puts $channel "# net type cap_fF res_ohm [join $metal_layers { }] [join $via_layers { }]"
    dict for {name row} $nets {
        puts $channel "$name $row"
    }
    close $channel

    # LAYER FIT
    # Capacitance is fitted on the metal lengths, resistance on the lengths and via counts. A column
    # that too few nets use is held at the platform value and its share is taken off the target, so
    # that an unused layer cannot swing the others.
    set min_nets 100
    proc fit_layers {nets types} {
        global metal_layers via_layers platform_rc min_nets
        foreach quantity {cap res} {
            set names [expr {$quantity eq "cap" ? $metal_layers : [concat $metal_layers $via_layers]}]
            set last [expr {2 + [llength $names]}]
            set used {}
            dict for {name row} $nets {
                if {[lindex $row 0] ni $types} {
                    continue
                }
                foreach column $names value [lrange $row 3 $last] {
                    if {$value > 0} {
                        dict incr used $column
                    }
                }
            }
            set free {}
            set held {}
            foreach column $names {
                if {[dict exists $used $column] && [dict get $used $column] >= $min_nets} {
                    lappend free $column
                } else {
                    lappend held $column
                }
            }
            set rows {}
            dict for {name row} $nets {
                if {[lindex $row 0] ni $types} {
                    continue
                }
                set target [lindex $row [expr {$quantity eq "cap" ? 1 : 2}]]
                set x {}
                foreach column $names value [lrange $row 3 $last] {
                    if {$column in $free} {
                        lappend x $value
                    } else {
                        set per_unit [lindex [dict get $platform_rc $column] [expr {$quantity eq "cap" ? 1 : 0}]]
                        set target [expr {$target - 1000.0 * $per_unit * $value}]
                    }
                }
                lappend rows [list $x $target]
            }
            set solution [least_squares $rows [llength $free]]
            if {![llength $solution]} {
                fail "$quantity fit over $types is singular"
            }
            foreach column $free value $solution {
                dict set result $quantity $column [list $value fitted]
            }
            foreach column $held {
                set per_unit [lindex [dict get $platform_rc $column] [expr {$quantity eq "cap" ? 1 : 0}]]
                dict set result $quantity $column [list [expr {$per_unit * 1000.0}] held]
            }
        }
        return $result
    }

    # Values are fF/um for capacitance and ohm/um or ohm a cut for resistance.
    set fits {}
    foreach {label types} {all {signal clock} signal signal clock clock} {
        dict set fits $label [fit_layers $nets $types]
    }
    foreach quantity {cap res} {
        dict for {column entry} [dict get $fits all $quantity] {
            if {[lindex $entry 0] <= 0} {
                fail "fitted $quantity of $column is [lindex $entry 0]"
            }
        }
    }

    # FIT QUALITY
    # The fitted layer values are applied to the routed lengths of every net of 10 um or more.
    proc predicted {row fit quantity} {
        global metal_layers via_layers
        set names [expr {$quantity eq "cap" ? $metal_layers : [concat $metal_layers $via_layers]}]
        set sum 0.0
        foreach column $names value [lrange $row 3 [expr {2 + [llength $names]}]] {
            set sum [expr {$sum + $value * [lindex [dict get $fit $quantity $column] 0]}]
        }
        return $sum
    }
    set fit_ratios {}
    dict for {name row} $nets {
        set length [tcl::mathop::+ {*}[lrange $row 3 [expr {2 + [llength $metal_layers]}]]]
        if {$length < 10.0} {
            continue
        }
        set type [lindex $row 0]
        foreach quantity {cap res} index {1 2} {
            if {[lindex $row $index] > 0} {
                dict lappend fit_ratios $type,$quantity [expr {[predicted $row [dict get $fits all] $quantity] / [lindex $row $index]}]
            }
        }
    }

    # PLACEMENT ESTIMATE
    # The placement estimate spreads one value a net type over the Steiner length. A fitted value is
    # therefore the platform value scaled by the least-squares ratio of extracted to estimated totals.
    set placement_before [estimate_totals placement $rc_dir/placement_platform.spef]
    set placement_before_timing [timing_summary]
    set wire_rc {}
    foreach type {signal clock} {
        foreach quantity {cap res} index {1 2} {
            set product 0.0
            set square 0.0
            dict for {name row} $nets {
                if {[lindex $row 0] eq $type && [dict exists $placement_before $name]} {
                    set estimate [lindex [dict get $placement_before $name] [expr {$index - 1}]]
                    set product [expr {$product + $estimate * [lindex $row $index]}]
                    set square [expr {$square + $estimate * $estimate}]
                }
            }
            if {$square <= 0} {
                fail "no $type nets in the placement estimate"
            }
            set platform [lindex [dict get $platform_rc wire_$type] [expr {$quantity eq "cap" ? 1 : 0}]]
            dict set wire_rc $type $quantity [expr {$platform * $product / $square}]
        }
    }
    foreach type {signal clock} {
        set_wire_rc -$type -resistance [dict get $wire_rc $type res] -capacitance [dict get $wire_rc $type cap]
    }
    set placement_after [estimate_totals placement $rc_dir/placement_fitted.spef]
    set placement_after_timing [timing_summary]
    set placement_rows {}
    dict for {name row} $nets {
        if {[dict exists $placement_before $name] && [dict exists $placement_after $name]} {
            set length [tcl::mathop::+ {*}[lrange $row 3 [expr {2 + [llength $metal_layers]}]]]
            dict set placement_rows $name [concat [lindex $row 0] $length [lrange $row 1 2] \
                [dict get $placement_before $name] [dict get $placement_after $name]]
        }
    }

    # FITTED VALUES
    set database [file tail $routed_db]
    set lines [list "# Generated by make rc-correlation (scripts/rc_correlation.tcl) from $database." \
        "# Layer values are least-squares fits to OpenRCX extraction with the platform rcx_patterns.rules."]
    foreach layer $metal_layers {
        lassign [dict get $fits all res $layer] res res_source
        lassign [dict get $fits all cap $layer] cap cap_source
        set line [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer [expr {$res / 1000.0}] [expr {$cap / 1000.0}]]
        if {$res_source eq "held" || $cap_source eq "held"} {
            append line "   ;# platform value, too little wiring to fit"
        }
        lappend lines $line
    }
    foreach via $via_layers {
        lassign [dict get $fits all res $via] res source
        set line [format "set_layer_rc -via %s -resistance %.5E" $via [expr {$res / 1000.0}]]
        if {$source eq "held"} {
            append line "   ;# platform value, too few cuts to fit"
        }
        lappend lines $line
    }
    foreach via $fixed_vias {
        lappend lines [format "set_layer_rc -via %s -resistance %.5E   ;# platform value, no signal wiring" $via [lindex [dict get $platform_rc $via] 0]]
    }
    foreach type {signal clock} {
        lappend lines [format "set_wire_rc -%s -resistance %.5E -capacitance %.5E" $type \
            [dict get $wire_rc $type res] [dict get $wire_rc $type cap]]
    }
    set channel [open $rc_file w]
    puts $channel [join $lines \n]
    close $channel

    # FIT REPORT
    set counts {}
    dict for {name row} $nets {
        dict incr counts [lindex $row 0]
    }
    set report [list "routed database $database, [dict get $counts signal] signal nets, [dict get $counts clock] clock nets"]
    lappend report "" {*}[timing_header]
    lappend report [timing_line "placement, platform" $placement_before_timing]
    lappend report [timing_line "placement, fitted" $placement_after_timing]
    lappend report [timing_line "extracted" $extracted_timing]
    lappend report "" "capacitance fF/um"
    lappend report [format "%-8s %10s %9s %9s %9s %9s %7s" layer length_mm platform all signal clock ratio]
    set total_lengths {}
    dict for {name row} $nets {
        foreach layer $metal_layers value [lrange $row 3 [expr {2 + [llength $metal_layers]}]] {
            dict set total_lengths $layer [expr {([dict exists $total_lengths $layer] ? [dict get $total_lengths $layer] : 0.0) + $value}]
        }
    }
    proc fit_cell {fits label quantity column} {
        lassign [dict get $fits $label $quantity $column] value source
        expr {$source eq "held" ? "held" : [format %.4f $value]}
    }
    foreach layer $metal_layers {
        set platform [expr {[lindex [dict get $platform_rc $layer] 1] * 1000.0}]
        set all [lindex [dict get $fits all cap $layer] 0]
        lappend report [format "%-8s %10.1f %9.4f %9s %9s %9s %7.2f" $layer [expr {[dict get $total_lengths $layer] / 1000.0}] $platform \
            [fit_cell $fits all cap $layer] [fit_cell $fits signal cap $layer] [fit_cell $fits clock cap $layer] [expr {$all / $platform}]]
    }
    lappend report "" "resistance ohm/um, vias ohm a cut"
    lappend report [format "%-8s %10s %9s %9s %9s %9s %7s" layer "" platform all signal clock ratio]
    foreach column [concat $metal_layers $via_layers] {
        set platform [expr {[lindex [dict get $platform_rc $column] 0] * 1000.0}]
        set all [lindex [dict get $fits all res $column] 0]
        lappend report [format "%-8s %10s %9.4f %9s %9s %9s %7.2f" $column "" $platform \
            [fit_cell $fits all res $column] [fit_cell $fits signal res $column] [fit_cell $fits clock res $column] [expr {$all / $platform}]]
    }
    lappend report "" "set_wire_rc           platform        fitted"
    foreach type {signal clock} {
        lassign [dict get $platform_rc wire_$type] res cap
        lappend report [format "%-8s fF/um   %9.4f %13.4f" $type [expr {$cap * 1000.0}] [expr {[dict get $wire_rc $type cap] * 1000.0}]]
        lappend report [format "%-8s ohm/um  %9.4f %13.4f" $type [expr {$res * 1000.0}] [expr {[dict get $wire_rc $type res] * 1000.0}]]
    }
    lappend report "" "fitted layer values on routed lengths, nets of 10 um or more, ratio to extraction"
    lappend report [format "%-24s %7s %6s %6s %6s" "" nets p10 median p90]
    foreach key {signal,cap signal,res clock,cap clock,res} {
        set values [expr {[dict exists $fit_ratios $key] ? [dict get $fit_ratios $key] : {}}]
        lappend report [format "%-24s %s" [string map {, " "} $key] [stats_columns [ratio_stats $values]]]
    }
    lappend report "" "placement estimate, ratio to extraction"
    lappend report {*}[comparison_lines $placement_rows {"platform set_wire_rc" "fitted set_wire_rc"}]
    lappend report "" "extract step [expr {[clock seconds] - $started}] s"
    write_lines $rc_dir/fit.rpt $report
    exit 0
}

if {$step eq "compare"} {
    # EXTRACTED NETS
    foreach file [list $net_file $timing_file $rc_file] {
        if {![file exists $file]} {
            fail "$file is missing, the extract step must run first"
        }
    }
    set extracted {}
    set channel [open $net_file r]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "#"} {
            set fields [split $line " "]
            if {[llength $fields] != 4 + [llength $metal_layers] + [llength $via_layers]} {
                fail "unparsed line in $net_file: $line"
            }
            set length [tcl::mathop::+ {*}[lrange $fields 4 [expr {3 + [llength $metal_layers]}]]]
            dict set extracted [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] $length]
        }
    }
    close $channel
    set channel [open $timing_file r]
    set extracted_timing [string trim [read $channel]]
    close $channel

    # GLOBAL ROUTE ESTIMATE
    read_libraries
    read_db $route_db
    set ::clock_tree_built 1
    read_constraints
    if {![grt::have_routes]} {
        fail "$route_db holds no global route"
    }

    set before [estimate_totals global_routing $rc_dir/route_platform.spef]
    set before_timing [timing_summary]
    source $rc_file
    set after [estimate_totals global_routing $rc_dir/route_fitted.spef]
    set after_timing [timing_summary]

    # NET BY NET
    set rows {}
    dict for {name entry} $extracted {
        if {[dict exists $before $name] && [dict exists $after $name]} {
            lassign $entry type cap res length
            dict set rows $name [concat $type $length $cap $res [dict get $before $name] [dict get $after $name]]
        }
    }
    set matched [dict size $rows]
    if {$matched < 0.9 * [dict size $extracted]} {
        fail "only $matched of [dict size $extracted] extracted nets are in [file tail $route_db]"
    }

    set report [list "global route [file tail $route_db], $matched of [dict size $extracted] extracted nets matched"]
    lappend report "" "global route estimate, ratio to extraction"
    lappend report {*}[comparison_lines $rows {"platform values" "fitted values"}]
    lappend report "" {*}[timing_header]
    lappend report [timing_line "global route, platform" $before_timing]
    lappend report [timing_line "global route, fitted" $after_timing]
    lappend report [timing_line "extracted" $extracted_timing]
    lappend report "" "compare step [expr {[clock seconds] - $started}] s"
    write_lines $rc_dir/correlation.rpt $report
    exit 0
}

fail "RC_STEP must be extract or compare, not $step"
