source flow/common.tcl

# SETTINGS
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set step [setting HANDOFF_STEP all]
set corner [setting HANDOFF_CORNER slow]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set check_dir [setting HANDOFF_CHECK_DIR build/handoff_check]
set final_db [setting HANDOFF_DB $results_dir/6_final.odb]
file mkdir $check_dir
set started [clock seconds]

set corners {slow typ fast}
set periods {func 11.76 shift 40.0}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cell_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set spef_scales {slow 1.12 typ 1.0 fast 0.88}   ;# capacitance unit of each corner's SPEF

set handoff_files {szeged_rect.gds szeged_rect.lef szeged_rect.v szeged_rect.pg.v szeged_rect_spares.tsv}
foreach name $corners {
    lappend handoff_files szeged_rect_$name.lib szeged_rect_$name.spef
}
foreach mode [dict keys $periods] {
    foreach name $corners {
        lappend handoff_files szeged_rect.$mode.$name.sdc
    }
}

# TOLERANCES
# The model's setup and hold values come from the same path ends as the flat figures, so they differ
# only by their rounding to five decimals. Its clock-to-output table puts the parent's load at the
# output driver, without the resistance of the wire to the pin, and reads low. On the signed-off views
# this is 0.0044 ns at the SDC load and 0.0098 ns at 0.16 pF (fast corner). Interpolation between index
# loads adds 0.0001 ns and the printed pin capacitance 0.0003 ns, and half again is kept as margin.
set check_tolerance 0.0001
set output_tolerance 0.015

# VERDICTS
set failures 0
set verdicts {}
set tables {}
proc verdict {name passed detail} {
    global failures verdicts
    set line [format "%-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    puts $line
    lappend verdicts $line
    if {!$passed} {
        incr failures
    }
}

proc finish {name} {
    global failures verdicts tables check_dir handoff_dir started
    set result "HANDOFF STEP $name [expr {$failures ? "FAIL" : "PASS"}]"
    set channel [open $check_dir/$name.rpt w]
    puts $channel "hand-off [file normalize $handoff_dir]"
    puts $channel ""
    foreach line $tables {
        puts $channel $line
    }
    puts $channel [join $verdicts \n]
    puts $channel "run time [expr {[clock seconds] - $started}] s"
    puts $channel $result
    close $channel
    puts $result
    exit [expr {$failures ? 1 : 0}]
}

# The items after a label, or nothing when there are none
proc listing {label items {separator "; "}} {
    if {![llength $items]} {
        return ""
    }
    return ", $label: [join $items $separator]"
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# NETLIST PORTS
# The port declarations that follow the module header, as {name direction msb lsb}, in their order.
proc module_ports {file module} {
    set ports {}
    set header 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {!$header} {
            if {[regexp "^module $module \\(" $line]} {
                set header 1
            }
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line -> direction msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        } elseif {[llength $ports] && [string trim $line] ne ""} {
            break
        }
    }
    close $channel
    if {![llength $ports]} {
        error "no port declarations of module $module in $file"
    }
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            dict set bits $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            dict set bits "$name\[$bit\]" $direction
        }
    }
    return $bits
}

# HAND-OFF SDC
# write_timing_model times the block without the SDC's port delays, output loads and derates, and the
# views were written without a driving cell. Both sessions therefore read a copy of the SDC without its
# driving cells and port delays, and then put every port delay at zero on clk, so that figures count
# from the clock edge at clk, and unset the derates. The output load stays, because the model is read
# at it on the other side.
proc read_handoff_sdc {file copy} {
    global periods
    set text [string map [list "\\\n" " "] [read_text $file]]
    foreach pattern {{^\s*source\s} {-reference_pin}} {
        if {[regexp -line -- $pattern $text line]} {
            error "$file is not stand-alone: [string trim $line]"
        }
    }
    set kept {}
    set left_out {set_driving_cell 0 set_input_delay 0 set_output_delay 0}
    foreach line [split $text \n] {
        if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line -> command]} {
            dict incr left_out $command
            continue
        }
        lappend kept $line
    }
    set channel [open $copy w]
    puts $channel [join $kept \n]
    close $channel

    utl::teeStringBegin
    set status [catch {read_sdc $copy} message]
    set messages [utl::teeStringEnd]
    if {$status} {
        error "$file: $message"
    }
    if {[regexp -line {^\[?(WARNING|ERROR).*$} $messages line]} {
        error "$file: $line"
    }
    set clocks [lmap clock [all_clocks] {get_full_name $clock}]
    if {$clocks ne "clk"} {
        error "$file defines the clocks {$clocks}, expected clk alone"
    }
    set period [get_property [get_clocks clk] period]
    set mode [lindex [split [file tail $file] .] 1]
    if {abs($period - [dict get $periods $mode]) > 1e-4} {
        error "$file gives clk a period of $period ns, expected [dict get $periods $mode] ns"
    }
    set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
    set_input_delay -clock clk 0 [get_ports $inputs]
    set_output_delay -clock clk 0 [all_outputs]
    unset_timing_derate
    return $left_out
}

# PORT FIGURES
# Setup and hold are worked out as write_timing_model does it, from every path end of the input that
# has a capture clock: data arrival less capture clock latency plus the check's margin for setup, and
# the reverse for hold, without uncertainty. The worst end of either edge is kept. A max-delay end
# counts with its clock latency, as in the model, although the exception itself ignores it. A
# clock-to-output figure is the data arrival at the port, the latest for max and the earliest for min.
proc ns {seconds} {
    sta::time_sta_ui $seconds
}

proc input_figures {port} {
    set figures {}
    foreach side {max min} name {setup hold} {
        set value ""
        set kinds {}
        foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end target_clk] eq "NULL"} {
                continue
            }
            set data [ns [$end data_arrival_time]]
            set latency [ns [$end target_clk_delay]]
            set margin [ns [$end margin]]
            set figure [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
            if {$value eq "" || $figure > $value} {
                set value $figure
            }
            dict set kinds [expr {[$end is_path_delay] ? "path delay" : [$end check_role]}] 1
        }
        dict set figures $name $value
        dict set figures $name-kind [join [dict keys $kinds] ,]
    }
    return $figures
}

proc output_figures {port} {
    set figures {}
    foreach side {max min} {
        set value ""
        foreach end [find_timing_paths -to [get_ports $port] -path_delay $side] {
            if {[get_property $end startpoint_clock] in {"" NULL}} {
                error "$port: the $side path starts at [get_full_name [get_property $end startpoint]] without a clock"
            }
            set value [ns [$end data_arrival_time]]
        }
        dict set figures $side $value
    }
    return $figures
}

proc timing_ports {} {
    set inputs [lsort -dictionary [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]]
    set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
    list $inputs $outputs
}

proc set_output_loads {loads} {
    dict for {port load} $loads {
        set_load $load [get_ports $port]
    }
}

# COMPARISON
proc compare {flat model tolerance} {
    if {$flat eq "" && $model eq ""} {
        return [list "" none]
    }
    if {$flat eq ""} {
        return [list "" "no flat path"]
    }
    if {$model eq ""} {
        return [list "" "no model arc"]
    }
    set difference [expr {$model - $flat}]
    return [list $difference [expr {abs($difference) <= $tolerance ? "ok" : "over"}]]
}

proc cell {value} {
    if {$value eq ""} {
        return [format %9s -]
    }
    format %9.4f $value
}

proc signed {value} {
    if {$value eq ""} {
        return [format %8s -]
    }
    format %+8.4f $value
}

if {$step eq "all"} {
    # EVERY STEP
    # Each corner's timing runs in a session of its own, and the summary reads their reports.
    set status 0
    set runs {lef {} netlist {}}
    foreach name $corners {
        lappend runs timing $name
    }
    foreach {name run_corner} $runs {
        set ::env(HANDOFF_STEP) $name
        set ::env(HANDOFF_CORNER) $run_corner
        set log $check_dir/[expr {$run_corner eq "" ? $name : "${name}_$run_corner"}].log
        if {[catch {exec openroad -exit -no_init -threads 4 [info script] > $log 2>@1}]} {
            set status 1
        }
    }
    set ::env(HANDOFF_STEP) summary
    if {[catch {exec openroad -exit -no_init -threads 4 [info script] >@ stdout 2>@ stderr}]} {
        set status 1
    }
    exit $status
}

if {$step eq "lef"} {
    file delete $check_dir/lef.rpt
    if {[catch {
        set lef_file $handoff_dir/szeged_rect.lef
        set ports [port_bits [module_ports $handoff_dir/szeged_rect.v szeged_rect]]
        set pg_ports [port_bits [module_ports $handoff_dir/szeged_rect.pg.v szeged_rect]]

        # LEF TEXT
        # One statement a line, as OpenROAD writes it. Anything else in the file is a failure.
        set context top
        set macros {}
        set pins {}
        set obstructions {}
        set unparsed {}
        set statements {}
        set number 0
        set real {-?[0-9]+(?:\.[0-9]+)?}
        foreach line [split [string trimright [read_text $lef_file] \n] \n] {
            incr number
            set text [regsub -all {\s+} [string trim $line] " "]
            if {$text eq "" || [string index $text 0] eq "#"} {
                continue
            }
            set parsed 1
            switch $context {
                top {
                    if {[regexp {^(VERSION [0-9.]+|BUSBITCHARS "\[\]"|DIVIDERCHAR "/") ;$} $text]} {
                    } elseif {$text eq "UNITS"} {
                        set context units
                    } elseif {[regexp {^MACRO (\S+)$} $text -> macro]} {
                        lappend macros $macro
                        set context macro
                    } elseif {$text eq "END LIBRARY"} {
                        set context end
                    } else {
                        set parsed 0
                    }
                }
                units {
                    if {[regexp {^DATABASE MICRONS (\d+) ;$} $text -> units]} {
                    } elseif {$text eq "END UNITS"} {
                        set context top
                    } else {
                        set parsed 0
                    }
                }
                macro {
                    if {[regexp "^FOREIGN (\\S+) ($real) ($real) ;\$" $text -> name x y]} {
                        dict set statements foreign [list $name $x $y]
                    } elseif {[regexp {^CLASS (\S+) ;$} $text -> class]} {
                        dict set statements class $class
                    } elseif {[regexp "^ORIGIN ($real) ($real) ;\$" $text -> x y]} {
                        dict set statements origin [list $x $y]
                    } elseif {[regexp "^SIZE ($real) BY ($real) ;\$" $text -> width height]} {
                        dict set statements size [list $width $height]
                    } elseif {[regexp {^SYMMETRY( (X|Y|R90))+ ;$} $text]} {
                    } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
                        if {[dict exists $pins $pin]} {
                            set parsed 0
                        }
                        dict set pins $pin {direction "" use "" rects {} gate 0 diff 0}
                        set context pin
                    } elseif {$text eq "OBS"} {
                        set layer ""
                        set context obs
                    } elseif {$text eq "END $macro"} {
                        set context top
                    } else {
                        set parsed 0
                    }
                }
                pin {
                    if {[regexp {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} $text -> direction]} {
                        dict set pins $pin direction [string tolower $direction]
                    } elseif {[regexp {^USE (SIGNAL|CLOCK|POWER|GROUND) ;$} $text -> use]} {
                        dict set pins $pin use $use
                    } elseif {[regexp {^SHAPE ABUTMENT ;$} $text]} {
                    } elseif {[regexp "^ANTENNA(GATE|DIFF)AREA ($real)( LAYER \\S+)? ;\$" $text -> kind area]} {
                        dict set pins $pin [string tolower $kind] $area
                    } elseif {[regexp {^ANTENNAMODEL OXIDE[1-4] ;$} $text]} {
                    } elseif {$text eq "PORT"} {
                        set layer ""
                        set context port
                    } elseif {$text eq "END $pin"} {
                        set context macro
                    } else {
                        set parsed 0
                    }
                }
                port - obs {
                    if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
                    } elseif {$layer ne "" && [regexp "^RECT ($real) ($real) ($real) ($real) ;\$" $text -> x1 y1 x2 y2]} {
                        set rect [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                        if {$context eq "port"} {
                            dict set pins $pin rects [concat [dict get $pins $pin rects] [list $rect]]
                        } else {
                            dict lappend obstructions $layer [lrange $rect 1 end]
                        }
                    } elseif {$text eq "END"} {
                        set context [expr {$context eq "port" ? "pin" : "macro"}]
                    } else {
                        set parsed 0
                    }
                }
                end {
                    set parsed 0
                }
            }
            if {!$parsed} {
                lappend unparsed "line $number ($context): $text"
            }
        }
        if {$context ne "end"} {
            lappend unparsed "no END LIBRARY, the file ends inside $context"
        }
        verdict lef [expr {![llength $unparsed] && $macros eq "szeged_rect"}] \
            "[file tail $lef_file], $number lines, macros {$macros}[listing unparsed [lrange $unparsed 0 4]]"

        # OUTLINE
        lassign $die_area die_lx die_ly die_ux die_uy
        set die_width [expr {$die_ux - $die_lx}]
        set die_height [expr {$die_uy - $die_ly}]
        set size [expr {[dict exists $statements size] ? [dict get $statements size] : {}}]
        set foreign [expr {[dict exists $statements foreign] ? [dict get $statements foreign] : {}}]
        set class [expr {[dict exists $statements class] ? [dict get $statements class] : {}}]
        set origin [expr {[dict exists $statements origin] ? [dict get $statements origin] : {0 0}}]
        set size_ok [expr {[llength $size] == 2 && abs([lindex $size 0] - $die_width) < 0.0005
            && abs([lindex $size 1] - $die_height) < 0.0005}]
        set place_ok [expr {$class eq "BLOCK" && [lindex $foreign 0] eq "szeged_rect" && [llength $foreign] == 3
            && [lindex $foreign 1] == 0 && [lindex $foreign 2] == 0 && [lindex $origin 0] == 0 && [lindex $origin 1] == 0}]
        verdict size [expr {$size_ok && $place_ok}] \
            "SIZE {$size}, die $die_width x $die_height um, CLASS {$class}, FOREIGN {$foreign}, ORIGIN {$origin}"

        # SIGNAL PINS
        set pin_layer [lindex $pin_layers 0]
        set misplaced {}
        set signal_pins {}
        set no_antenna {}
        dict for {pin fields} $pins {
            if {[dict get $fields use] in {POWER GROUND}} {
                continue
            }
            lappend signal_pins $pin
            set area [dict get $fields [expr {[dict get $fields direction] eq "input" ? "gate" : "diff"}]]
            if {$area <= 0} {
                lappend no_antenna $pin
            }
            set side ""
            foreach pattern $west_pins {
                if {[string match $pattern $pin]} { set side west }
            }
            foreach pattern $east_pins {
                if {[string match $pattern $pin]} { set side east }
            }
            set rects [dict get $fields rects]
            set on_edge 0
            set problems {}
            foreach rect $rects {
                lassign $rect layer lx ly ux uy
                if {$layer ne $pin_layer} {
                    lappend problems "on $layer"
                }
                if {$lx < $die_lx - 0.0005 || $ly < $die_ly - 0.0005 || $ux > $die_ux + 0.0005 || $uy > $die_uy + 0.0005} {
                    lappend problems "outside the die"
                }
                if {($side eq "west" && abs($lx - $die_lx) < 0.0005) || ($side eq "east" && abs($ux - $die_ux) < 0.0005)} {
                    set on_edge 1
                }
                set where [format "(%.3f %.3f)" [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
            }
            if {$side eq ""} {
                lappend problems "on no edge of the floorplan"
            } elseif {![llength $rects]} {
                lappend problems "without a shape"
            } elseif {!$on_edge} {
                lappend problems "off the $side edge at $where"
            }
            if {![dict exists $ports $pin]} {
                lappend problems "not a port of szeged_rect.v"
            } elseif {[dict get $ports $pin] ne [dict get $fields direction]} {
                lappend problems "[dict get $fields direction] in the LEF, [dict get $ports $pin] in the netlist"
            }
            if {[llength $problems]} {
                lappend misplaced "$pin [join [lsort -unique $problems] {, }]"
            }
        }
        set missing [lmap port [dict keys $ports] {if {$port in $signal_pins} continue; set port}]
        verdict pins [expr {![llength $misplaced] && ![llength $missing] && [llength $signal_pins]}] \
            "[llength $signal_pins] signal pins for [dict size $ports] ports, $pin_layer[listing wrong [lrange $misplaced 0 4]][listing missing\
                [lrange $missing 0 4] { }]"

        # ANTENNA AREAS
        # The parent's antenna check needs the gate area behind every input and the diffusion area
        # behind every output.
        verdict antenna [expr {![llength $no_antenna] && [llength $signal_pins]}] \
            "[expr {[llength $signal_pins] - [llength $no_antenna]}] of [llength $signal_pins] signal pins with their area[listing\
                without [lrange $no_antenna 0 4] { }]"

        # SUPPLY PINS
        set supply_problems {}
        foreach {net use} {VDD POWER VSS GROUND} {
            if {![dict exists $pins $net]} {
                lappend supply_problems "$net missing"
                continue
            }
            set layers [lsort -unique [lmap rect [dict get $pins $net rects] {lindex $rect 0}]]
            if {[dict get $pins $net use] ne $use || $layers ne $supply_layer} {
                lappend supply_problems "$net USE [dict get $pins $net use] on {$layers}"
            }
            if {![dict exists $pg_ports $net]} {
                lappend supply_problems "$net not a port of szeged_rect.pg.v"
            }
        }
        set supply_pins [lmap pin [dict keys $pins] {if {$pin in $signal_pins} continue; set pin}]
        set pg_extra [lmap port [dict keys $pg_ports] {if {[dict exists $pins $port]} continue; set port}]
        if {[llength $pg_extra]} {
            lappend supply_problems "szeged_rect.pg.v ports without a pin: [lrange $pg_extra 0 4]"
        }
        verdict supply [expr {![llength $supply_problems] && [lsort $supply_pins] eq {VDD VSS}}] \
            "supply pins {$supply_pins} on $supply_layer[listing wrong $supply_problems]"

        # OBSTRUCTIONS
        # The core must be covered on every signal layer. Covered cells of the grid that the rectangle
        # edges make are counted, so overlapping rectangles are counted once.
        lassign $core_area core_lx core_ly core_ux core_uy
        set uncovered {}
        foreach layer $blocked_layers {
            set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
            set xs [list $core_lx $core_ux]
            set ys [list $core_ly $core_uy]
            foreach rect $rects {
                lassign $rect lx ly ux uy
                foreach x [list $lx $ux] {
                    if {$x > $core_lx && $x < $core_ux} { lappend xs $x }
                }
                foreach y [list $ly $uy] {
                    if {$y > $core_ly && $y < $core_uy} { lappend ys $y }
                }
            }
            set xs [lsort -real -unique $xs]
            set ys [lsort -real -unique $ys]
            set open 0.0
            for {set i 0} {$i < [llength $xs] - 1} {incr i} {
                set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
                for {set j 0} {$j < [llength $ys] - 1} {incr j} {
                    set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
                    set inside 0
                    foreach rect $rects {
                        lassign $rect lx ly ux uy
                        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                            set inside 1
                            break
                        }
                    }
                    if {!$inside} {
                        set open [expr {$open + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    }
                }
            }
            if {$open > 0} {
                lappend uncovered [format "%s %.1f um2 open (%d rects)" $layer $open [llength $rects]]
            }
        }
        verdict obs [expr {![llength $uncovered]}] \
            "core ($core_lx $core_ly) ($core_ux $core_uy) on $blocked_layers[listing open $uncovered]"
    } message]} {
        verdict lef 0 "stopped: $message"
    }
    finish lef
}

if {$step eq "netlist"} {
    file delete $check_dir/netlist.rpt
    if {[catch {
        # SIGNED-OFF NETLIST
        read_db $final_db
        foreach {file options} {szeged_rect.v {} szeged_rect.pg.v -include_pwr_gnd} {
            set written $check_dir/$file
            write_verilog {*}$options -remove_cells $fill_cells $written
            set detail "$file equals the netlist written from [file tail $final_db]"
            set same [expr {![catch {exec cmp -- $written $handoff_dir/$file} difference]}]
            if {!$same && [regexp {line (\d+)} $difference -> line]} {
                set ours [lindex [split [read_text $written] \n] $line-1]
                set theirs [lindex [split [read_text $handoff_dir/$file] \n] $line-1]
                set detail "$file differs from [file tail $final_db] at line $line:"
                append detail " hand-off \"[string trim $theirs]\", database \"[string trim $ours]\""
            } elseif {!$same} {
                set detail "$file differs from [file tail $final_db]: [string trim $difference]"
            }
            verdict netlist $same $detail
        }

        # MANIFEST
        set manifest $handoff_dir/MANIFEST
        set listed {}
        set unparsed {}
        set lines [split [string trimright [read_text $manifest] \n] \n]
        set commit ""
        set modified ""
        if {![regexp {^commit ([0-9a-f]{40})(-modified)?$} [lindex $lines 0] -> commit modified]} {
            lappend unparsed "line 1: [lindex $lines 0]"
        }
        set number 1
        foreach line [lrange $lines 1 end] {
            incr number
            if {![regexp {^([0-9a-f]{64})  ([^/\s][^\s]*)$} $line -> sum name] || [dict exists $listed $name]} {
                lappend unparsed "line $number: $line"
                continue
            }
            dict set listed $name $sum
        }
        set known [expr {$commit ne "" && ![catch {exec git cat-file -e $commit^{commit}}]}]
        set detail "commit $commit"
        if {!$known} {
            append detail " unknown to the repository"
        }
        if {$modified ne ""} {
            append detail " with changes in the working tree"
        }
        verdict manifest [expr {![llength $unparsed] && $known && $modified eq ""}] \
            "$detail, [dict size $listed] files listed[listing unparsed [lrange $unparsed 0 4]]"

        # Files are searched to any depth, so that a folder left in the set is found too.
        set present {}
        set folders [list $handoff_dir]
        while {[llength $folders]} {
            set folder [lindex $folders 0]
            set folders [lrange $folders 1 end]
            foreach path [glob -nocomplain -directory $folder -types f *] {
                lappend present [string range $path [string length $handoff_dir/] end]
            }
            lappend folders {*}[glob -nocomplain -directory $folder -types d *]
        }
        set present [lsort [lsearch -all -inline -not -exact $present MANIFEST]]
        set unlisted [lmap name $present {if {[dict exists $listed $name]} continue; set name}]
        set absent [lmap name [dict keys $listed] {if {$name in $present} continue; set name}]
        set required [lmap name $handoff_files {if {$name in $present} continue; set name}]
        verdict files [expr {![llength $unlisted] && ![llength $absent] && ![llength $required]}] \
            "[llength $present] files besides MANIFEST[listing {missing from the set} $required { }][listing\
                {not in MANIFEST} $unlisted { }][listing {listed but absent} $absent { }]"

        set mismatched {}
        set names [lmap name [dict keys $listed] {if {$name ni $present} continue; set name}]
        if {[llength $names]} {
            foreach line [split [exec sha256sum -- {*}[lmap name $names {file join $handoff_dir $name}]] \n] {
                regexp {^([0-9a-f]{64})\s+(.*)$} $line -> sum path
                set name [string range $path [string length $handoff_dir/] end]
                if {$sum ne [dict get $listed $name]} {
                    lappend mismatched $name
                }
            }
        }
        verdict sha256 [expr {![llength $mismatched] && [llength $names]}] \
            "[llength $names] files hashed[listing {differing from MANIFEST} $mismatched { }]"

        # SPARE LIST
        # Each spare_* instance of the database must have one row with its cell, place and orientation.
        # An unlocked spare fails too, because a metal-only ECO needs it where the list puts it.
        set spare_file $handoff_dir/szeged_rect_spares.tsv
        set spare_lines [split [string trimright [read_text $spare_file] \n] \n]
        set orientations {R0 R90 R180 R270 MX MY MXR90 MYR90}
        set spare_rows {}
        set spare_unparsed {}
        if {[lindex $spare_lines 0] ne [join {instance cell group kind x_um y_um orientation use} \t]} {
            lappend spare_unparsed "line 1: [lindex $spare_lines 0]"
        }
        set number 1
        foreach line [lrange $spare_lines 1 end] {
            incr number
            set fields [split $line \t]
            lassign $fields name cell group kind x y orient use
            if {[llength $fields] != 8 || [dict exists $spare_rows $name]
                    || ![regexp {^spare_(x[0-9]{2}y[0-9]{2})_([a-z0-9_]+)$} $name -> name_group name_kind]
                    || $group ne $name_group || $kind ne $name_kind
                    || ![regexp {^[0-9]+\.[0-9]{3}$} $x] || ![regexp {^[0-9]+\.[0-9]{3}$} $y]
                    || $orient ni $orientations || $use ni {free used}} {
                lappend spare_unparsed "line $number: $line"
                continue
            }
            dict set spare_rows $name [list $cell $x $y $orient $use]
        }

        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set spare_insts {}
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} {
                dict set spare_insts [$inst getName] $inst
            }
        }
        set spare_unlisted [lmap name [dict keys $spare_insts] {if {[dict exists $spare_rows $name]} continue; set name}]
        set spare_absent [lmap name [dict keys $spare_rows] {if {[dict exists $spare_insts $name]} continue; set name}]
        set other_cell {}
        set moved {}
        set turned {}
        set unlocked {}
        set free 0
        dict for {name row} $spare_rows {
            lassign $row cell x y orient use
            if {$use eq "free"} {
                incr free
            }
            if {![dict exists $spare_insts $name]} {
                continue
            }
            set inst [dict get $spare_insts $name]
            set master [[$inst getMaster] getName]
            lassign [$inst getLocation] inst_x inst_y
            set inst_x [expr {double($inst_x) / $dbu}]
            set inst_y [expr {double($inst_y) / $dbu}]
            if {$cell ne $master} {
                lappend other_cell "$name $cell in the list, $master in [file tail $final_db]"
            }
            if {abs($x - $inst_x) > 0.0005 || abs($y - $inst_y) > 0.0005} {
                lappend moved [format "%s at (%.3f, %.3f) in the list, (%.3f, %.3f) in %s" \
                    $name $x $y $inst_x $inst_y [file tail $final_db]]
            }
            if {$orient ne [$inst getOrient]} {
                lappend turned "$name $orient in the list, [$inst getOrient] in [file tail $final_db]"
            }
            if {[$inst getPlacementStatus] ne "LOCKED"} {
                lappend unlocked "$name [$inst getPlacementStatus]"
            }
        }
        set groups [lsort -unique [lmap {name row} $spare_rows {regsub {^spare_(x[0-9]{2}y[0-9]{2})_.*$} $name {\1}}]]
        verdict spares [expr {![llength $spare_unparsed] && [dict size $spare_insts] && ![llength $spare_unlisted]
                && ![llength $spare_absent] && ![llength $other_cell] && ![llength $moved] && ![llength $turned] && ![llength $unlocked]}] \
            "[file tail $spare_file]: [dict size $spare_rows] rows in [llength $groups] groups, $free free,\
                [dict size $spare_insts] spare instances in [file tail $final_db][listing unparsed [lrange $spare_unparsed 0 4]][listing\
                {not in the list} [lrange $spare_unlisted 0 4] { }][listing {not in the database} [lrange $spare_absent 0 4] { }][listing\
                {other cell} [lrange $other_cell 0 4]][listing moved [lrange $moved 0 4]][listing\
                {other orientation} [lrange $turned 0 4]][listing {not locked} [lrange $unlocked 0 4]]"
    } message]} {
        verdict netlist 0 "stopped: $message"
    }
    finish netlist
}

if {$step eq "model"} {
    # TIMING VIEW
    # The view is instantiated in a wrapper with the block's own ports, so that OpenSTA reads the
    # model with the same clock, loads and exceptions as the flat block.
    set model_file $check_dir/model_$corner.txt
    file delete $model_file $model_file.part
    set lib_file $handoff_dir/szeged_rect_$corner.lib
    set ports [module_ports $handoff_dir/szeged_rect.v szeged_rect]
    set wrapper $check_dir/szeged_rect_wrapper_$corner.v
    set channel [open $wrapper w]
    puts $channel "module szeged_rect_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
    foreach port $ports {
        lassign $port name direction msb lsb
        puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    }
    puts $channel "  szeged_rect u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
    puts $channel "endmodule"
    close $channel

    # Library header and the load axis of each output table
    set library ""
    set voltage ""
    set temperature ""
    set axes {}
    set capacitances {}
    set pin ""
    foreach line [split [read_text $lib_file] \n] {
        regexp {^\s*library \((\S+)\)} $line -> library
        regexp {^\s*nom_voltage\s*:\s*(\S+);} $line -> voltage
        regexp {^\s*nom_temperature\s*:\s*(\S+);} $line -> temperature
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^\s*bus\(} $line]} {
            set pin ""
        }
        regexp {^\s*capacitance\s*:\s*([0-9.]+)\s*;} $line -> capacitance
        if {$pin ne "" && [info exists capacitance]} {
            dict set capacitances $pin $capacitance
            unset capacitance
        }
        if {$pin ne "" && ![dict exists $axes $pin] && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
            dict set axes $pin [lmap value [split $values ,] {string trim $value}]
        }
    }
    set channel [open $platform_dir/lib/sg13g2_stdcell_[dict get $cell_suffixes $corner].lib]
    set kit_header [read $channel 8192]
    close $channel
    set kit_voltage ""
    set kit_temperature ""
    regexp {nom_voltage\s*:\s*(\S+);} $kit_header -> kit_voltage
    regexp {nom_temperature\s*:\s*(\S+);} $kit_header -> kit_temperature
    unset kit_header

    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $handoff_dir/szeged_rect.lef
    read_liberty $lib_file
    read_verilog $wrapper
    link_design szeged_rect_wrapper
    set left_out [read_handoff_sdc $handoff_dir/szeged_rect.func.$corner.sdc $check_dir/model_$corner.sdc]
    lassign [timing_ports] inputs outputs

    # The flat block is timed at the same loads: the SDC's, and the two index loads of the model's
    # table on either side of it, where the table needs no interpolation.
    set loads {}
    foreach port $outputs {
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
        set own [dict get $capacitances $port]
        set axis [expr {[dict exists $axes $port] ? [dict get $axes $port] : {}}]
        set total [expr {$load + $own}]
        set below ""
        set above ""
        foreach index $axis {
            if {$index <= $total} { set below $index }
            if {$index > $total && $above eq ""} { set above $index }
        }
        dict set loads $port [list $load [expr {$below eq "" ? "" : $below - $own}] [expr {$above eq "" ? "" : $above - $own}]]
    }

    set channel [open $model_file.part w]
    puts $channel "library $library $voltage $temperature kit $kit_voltage $kit_temperature"
    puts $channel [list left_out $left_out]
    foreach port $inputs {
        set figures [input_figures $port]
        puts $channel [list input $port [dict get $figures setup] [dict get $figures hold] \
            [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]]
    }
    foreach column {0 1 2} {
        set at {}
        foreach port $outputs {
            set load [lindex [dict get $loads $port] $column]
            if {$load ne "" && $load >= 0} {
                dict set at $port $load
            }
        }
        set_output_loads $at
        dict for {port load} $at {
            set figures [output_figures $port]
            puts $channel [list output $port $column $load [dict get $figures max] [dict get $figures min]]
        }
    }
    close $channel
    file rename -force $model_file.part $model_file
    puts "Wrote $model_file"
    exit 0
}

if {$step eq "timing"} {
    set report_name timing_$corner
    file delete $check_dir/$report_name.rpt
    if {[catch {
        # MODEL FIGURES
        set model_file $check_dir/model_$corner.txt
        set ::env(HANDOFF_STEP) model
        set model_log $check_dir/model_$corner.log
        if {[catch {exec openroad -exit -no_init -threads 4 [info script] > $model_log 2>@1}] || ![file exists $model_file]} {
            set cause ""
            regexp -line {^(Error|\[ERROR).*$} [read_text $model_log] cause
            error "the timing view session stopped ($cause), see $model_log"
        }
        set model_inputs {}
        set model_outputs {}
        foreach line [split [string trim [read_text $model_file]] \n] {
            switch [lindex $line 0] {
                library { lassign $line - library voltage temperature - kit_voltage kit_temperature }
                left_out { set model_left_out [lindex $line 1] }
                input { dict set model_inputs [lindex $line 1] [lrange $line 2 end] }
                output { dict set model_outputs [lindex $line 1] [lindex $line 2] [lrange $line 3 end] }
                default { error "unparsed line in $model_file: $line" }
            }
        }
        verdict model [expr {$library eq "szeged_rect_$corner" && $voltage == $kit_voltage && $temperature == $kit_temperature}] \
            "szeged_rect_$corner.lib: library $library at $voltage V $temperature C,\
                kit Liberty at $kit_voltage V $kit_temperature C"

        # FLAT BLOCK
        read_lef $platform_dir/lef/sg13g2_tech.lef
        read_lef $platform_dir/lef/sg13g2_stdcell.lef
        foreach master $sram_masters {
            read_lef $sram_dir/lef/$master.lef
        }
        read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_suffixes $corner].lib
        foreach master $sram_masters {
            read_liberty $sram_dir/lib/${master}_[dict get $sram_suffixes $corner].lib
        }
        read_verilog $handoff_dir/szeged_rect.v
        link_design szeged_rect

        # PARASITICS
        # The SPEF of each corner carries its own capacitance scale in its unit line.
        set spef_file $handoff_dir/szeged_rect_$corner.spef
        set channel [open $spef_file]
        set header [read $channel 4096]
        close $channel
        set design ""
        set unit ""
        regexp -line {^\*DESIGN "([^"]*)"} $header -> design
        regexp -line {^\*C_UNIT (\S+) PF$} $header -> unit
        utl::teeStringBegin
        set status [catch {read_spef $spef_file} message]
        set messages [utl::teeStringEnd]
        if {$status} {
            error "read_spef $spef_file: $message"
        }
        set spef_warnings [regexp -all -inline -line {^\[?(?:WARNING|ERROR).*$} $messages]

        # A driver whose net has no load, such as a spare output, has nothing to annotate.
        utl::redirectStringBegin
        report_parasitic_annotation -report_unannotated
        set annotation [utl::redirectStringEnd]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            error "no parasitic annotation report"
        }
        set loaded 0
        set listed 0
        foreach line [split $annotation \n] {
            set pin_name [string trim $line]
            if {$pin_name eq "" || [string match Found* $pin_name] || [string match *unannotated* $pin_name]} {
                continue
            }
            incr listed
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $pin_name]
            }
            if {$pin eq ""} {
                error "unparsed line in the annotation report: $line"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                incr loaded
            }
        }
        verdict spef [expr {$design eq "szeged_rect" && $unit ne "" && $unit == [dict get $spef_scales $corner]
                && ![llength $spef_warnings] && $listed == $unannotated && $loaded == 0 && $partial == 0}] \
            "[file tail $spef_file]: design {$design}, C_UNIT $unit PF for [dict get $spef_scales $corner],\
                $unannotated drivers unannotated, $loaded of them loaded, $partial partially[listing warnings [lrange $spef_warnings 0 2]]"

        # CONSTRAINTS
        set sdc_file $handoff_dir/szeged_rect.func.$corner.sdc
        set left_out [read_handoff_sdc $sdc_file $check_dir/flat_$corner.sdc]
        verdict sdc [expr {$left_out eq $model_left_out}] \
            "[file tail $sdc_file]: clk at [get_property [get_clocks clk] period] ns[listing {left out on both sides}\
                [lmap {command count} $left_out {list $count $command}] {, }]"

        # FLAT FIGURES
        lassign [timing_ports] inputs outputs
        set flat_inputs {}
        foreach port $inputs {
            set figures [input_figures $port]
            dict set flat_inputs $port [list [dict get $figures setup] [dict get $figures hold] \
                [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]] [dict get $figures setup-kind]]
        }
        set flat_outputs {}
        foreach column {0 1 2} {
            set at {}
            foreach port $outputs {
                if {[dict exists $model_outputs $port $column]} {
                    dict set at $port [lindex [dict get $model_outputs $port $column] 0]
                }
            }
            # The reduced parasitics of a net keep the load of the first timing update, so that a new
            # set_load is seen only after the SPEF is read again.
            set_output_loads $at
            if {$column > 0} {
                read_spef $spef_file
            }
            dict for {port load} $at {
                set figures [output_figures $port]
                dict set flat_outputs $port $column [list $load [dict get $figures max] [dict get $figures min]]
            }
        }

        # A figure missing on both sides passes only for a port held by case analysis, or where an SDC
        # exception takes the check away: the path that unset_path_exceptions brings back shows it.
        set worst {setup {0 ""} hold {0 ""} max {0 ""} min {0 ""}}
        set bad {setup {} hold {} max {} min {}}
        lappend tables "INPUTS, $corner corner, func mode (ns, difference is model less flat)"
        lappend tables [format "%-18s %9s %9s %8s   %9s %9s %8s   %s" port "setup" model diff "hold" model diff note]
        foreach port [lsort -dictionary [lsort -unique [concat $inputs [dict keys $model_inputs]]]] {
            if {![dict exists $flat_inputs $port] || ![dict exists $model_inputs $port]} {
                dict lappend bad setup "$port [expr {[dict exists $flat_inputs $port] ? "not in the model" : "not in the flat netlist"}]"
                continue
            }
            lassign [dict get $flat_inputs $port] flat_setup flat_hold case kind
            lassign [dict get $model_inputs $port] model_setup model_hold model_case
            set columns {}
            set notes {}
            if {$kind eq "path delay"} {
                lappend notes "setup from a max-delay exception, compared as the clocked check"
            }
            foreach name {setup hold} flat [list $flat_setup $flat_hold] model [list $model_setup $model_hold] {
                lassign [compare $flat $model $check_tolerance] difference state
                if {$state eq "none" && $case in {0 1}} {
                    set state ok
                    lappend notes "constant $case"
                } elseif {$state eq "none"} {
                    unset_path_exceptions -[expr {$name eq "setup" ? "setup" : "hold"}] -from [get_ports $port]
                    set restored [find_timing_paths -from [get_ports $port] -path_delay [expr {$name eq "setup" ? "max" : "min"}]]
                    set state [expr {[llength $restored] ? "ok" : "no path on either side"}]
                    if {$state eq "ok"} {
                        lappend notes "no $name check (SDC exception)"
                    }
                }
                if {$state ni {ok over}} {
                    dict lappend bad $name "$port $state"
                } elseif {$state eq "over"} {
                    dict lappend bad $name [format "%s flat %.4f model %.4f diff %+.4f" $port $flat $model $difference]
                }
                if {$difference ne "" && abs($difference) >= [lindex [dict get $worst $name] 0]} {
                    dict set worst $name [list [expr {abs($difference)}] $port]
                }
                lappend columns [cell $flat] [cell $model] [signed $difference]
            }
            lappend tables [format "%-18s %s %s %s   %s %s %s   %s" $port {*}$columns [join [lsort -unique $notes] {, }]]
        }
        lappend tables ""

        lappend tables "OUTPUTS, $corner corner, func mode (ns; load is set_load in pF, the model's own pin capacitance comes on top)"
        lappend tables [format "%-18s %7s  %9s %9s %8s   %9s %9s %8s   %s" port load "max" model diff "min" model diff note]
        set index_worst {0 ""}
        foreach port [lsort -dictionary [lsort -unique [concat $outputs [dict keys $model_outputs]]]] {
            if {![dict exists $flat_outputs $port] || ![dict exists $model_outputs $port 0]} {
                dict lappend bad max "$port [expr {[dict exists $flat_outputs $port] ? "not in the model" : "not in the flat netlist"}]"
                continue
            }
            foreach column [lsort [dict keys [dict get $model_outputs $port]]] {
                lassign [dict get $model_outputs $port $column] load model_max model_min
                lassign [dict get $flat_outputs $port $column] - flat_max flat_min
                set columns {}
                foreach name {max min} flat [list $flat_max $flat_min] model [list $model_max $model_min] {
                    lassign [compare $flat $model $output_tolerance] difference state
                    if {$state ni {ok over}} {
                        dict lappend bad $name "$port $state"
                    } elseif {$state eq "over"} {
                        dict lappend bad $name [format "%s at %.4f pF flat %.4f model %.4f diff %+.4f" $port $load $flat $model $difference]
                    }
                    if {$difference ne "" && $column == 0 && abs($difference) >= [lindex [dict get $worst $name] 0]} {
                        dict set worst $name [list [expr {abs($difference)}] $port]
                    }
                    if {$difference ne "" && $column > 0 && abs($difference) >= [lindex $index_worst 0]} {
                        set index_worst [list [expr {abs($difference)}] "$port $name at [format %.4f $load] pF"]
                    }
                    lappend columns [cell $flat] [cell $model] [signed $difference]
                }
                lappend tables [format "%-18s %7.4f  %s %s %s   %s %s %s   %s" [expr {$column == 0 ? $port : ""}] $load {*}$columns \
                    [expr {$column == 0 ? "SDC load" : "index load"}]]
            }
        }
        lappend tables "The model's min figure is read from its only table per output, which write_timing_model builds"
        lappend tables "from the latest arrival at the port."
        lappend tables ""

        # CHECKS
        foreach {name label tolerance count} [list setup setup $check_tolerance [llength $inputs] hold hold $check_tolerance [llength $inputs] \
                max clock-out-max $output_tolerance [llength $outputs] min clock-out-min $output_tolerance [llength $outputs]] {
            lassign [dict get $worst $name] largest port
            set offenders [dict get $bad $name]
            verdict $label [expr {![llength $offenders] && $port ne ""}] \
                "[format "%d ports, worst |diff| %.6f ns%s, tolerance %.4f ns" $count $largest \
                    [expr {$port eq "" ? "" : " ($port)"}] $tolerance][listing wrong [lrange $offenders 0 5]]"
        }
        puts [format "index loads: worst |diff| %.4f ns (%s)" {*}$index_worst]
        lappend tables [format "Worst difference at the index loads: %.4f ns (%s)" {*}$index_worst]
        lappend tables ""

        # SHIFT MODE
        # The views hold the functional mode alone, so the shift SDC only has to read cleanly.
        set shift_file $handoff_dir/szeged_rect.shift.$corner.sdc
        read_handoff_sdc $shift_file $check_dir/flat_shift_$corner.sdc
        verdict shift-sdc 1 "[file tail $shift_file] reads stand-alone, clk at [get_property [get_clocks clk] period] ns"
    } message]} {
        verdict timing 0 "stopped: $message"
    }
    finish $report_name
}

if {$step eq "summary"} {
    # SUMMARY
    set lines {}
    set status 0
    set wanted [file normalize $handoff_dir]
    foreach name [concat lef netlist [lmap corner_name $corners {set corner_name timing_$corner_name}]] {
        set report $check_dir/$name.rpt
        if {![file exists $report]} {
            lappend lines [format "%-12s FAIL  no report %s" $name $report]
            set status 1
            continue
        }
        set text [split [string trim [read_text $report]] \n]
        set checked [lindex [lindex $text 0] 1]
        set last [lindex $text end]
        set passed [expr {$last eq "HANDOFF STEP $name PASS" && $checked eq $wanted}]
        if {!$passed} {
            set status 1
        }
        set failed [lsearch -all -inline -regexp $text {^\S+\s+FAIL  }]
        set worst {}
        foreach line $text {
            if {[regexp {^(setup|hold|clock-out-max|clock-out-min)\s+\S+\s+\d+ ports, worst \|diff\| ([0-9.]+) ns} $line -> label value]} {
                lappend worst "$label $value"
            }
        }
        lappend lines [format "%-12s %s  %s%s%s" $name [expr {$passed ? "PASS" : "FAIL"}] \
            [expr {$checked eq $wanted ? $report : "$report checked $checked"}] \
            [expr {[llength $worst] ? ", worst |diff| in ns: [join $worst {, }]" : ""}] \
            [expr {[llength $failed] ? ", [join [lmap line $failed {lindex $line 0}] {, }] failed" : ""}]]
    }
    lappend lines "HANDOFF CHECK [expr {$status ? "FAIL" : "PASS"}]"
    set channel [open $check_dir/handoff_check.rpt w]
    puts $channel "hand-off $wanted"
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit $status
}

puts "HANDOFF CHECK FAIL: unknown step $step"
exit 1
