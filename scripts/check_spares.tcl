source flow/common.tcl

# INPUTS
# The database to check and the spare stage's record of what it placed (flow/spares.tcl).
set spare_db [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$results_dir/6_final.odb"}]
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$results_dir/spares.tsv"}]
puts "Spare cells of $spare_db, listed in $spare_list"

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts [format "%-10s PASS  %s" $name $detail]
    } else {
        puts [format "%-10s FAIL  %s" $name $detail]
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "SPARE CHECK FAIL ($failures)"
        exit 1
    }
    puts "SPARE CHECK PASS"
    exit 0
}

# The first few names of a list, and how many there are.
proc first {items {count 5}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append text ", ... ([llength $items])"
    }
    return $text
}

foreach {item path} [list database $spare_db list $spare_list] {
    if {![file isfile $path]} {
        verdict $item 0 "no file $path"
    }
}
if {$failures} {
    finish
}

read_libraries
read_db $spare_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
# Kinds of a group and their masters, and the tie cells that the inputs need, counted as the spare
# stage counts them.
set kind_master {}
set tie_inputs 0
foreach members $spare_group {
    foreach {kind cell} $members {
        dict set kind_master $kind $cell
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            verdict settings 0 "no master $cell for kind $kind"
            finish
        }
        if {$cell eq "sg13g2_antennanp"} {
            incr tie_inputs
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK RESET_B SCD SCE}} {
                incr tie_inputs
            }
        }
    }
}
set tie_count [expr {($tie_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
    dict set kind_master tie_$index $spare_tie
}
set kinds [dict keys $kind_master]
lassign $spare_tiles columns rows
set core [$block getCoreArea]
set tile_width [expr {double([$core dx]) / $columns / $dbu}]
set tile_height [expr {double([$core dy]) / $rows / $dbu}]
# A cell anywhere in a tile next to a filled tile, diagonals included, lies at most one and a half tile
# widths and heights from the group at the filled tile's centre.
set reach [expr {1.5 * ($tile_width + $tile_height)}]

# CELL CLASSES
set classes {}
proc cell_class {inst} {
    global classes
    set name [[$inst getMaster] getName]
    if {![dict exists $classes $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell ne "" && [$cell is_buffer]} {
            dict set classes $name buffer
        } elseif {$cell ne "" && [$cell is_inverter]} {
            dict set classes $name inverter
        } else {
            dict set classes $name ""
        }
    }
    return [dict get $classes $name]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend found $iterm
        }
    }
    return $found
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend found $iterm
        }
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Walks back from a net through cells of the given classes. Returns the net reached, the first cell that
# is not of those classes (or the port, or why the walk stopped) and the cells passed.
proc trace_back {net classes} {
    set path {}
    while {1} {
        if {$net eq "NULL"} {
            return [list "NULL" "no net" $path]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $net "port [$bterm getName]" $path]
            }
        }
        set found [drivers $net]
        if {[llength $found] != 1} {
            return [list $net "[llength $found] drivers on [$net getName]" $path]
        }
        set inst [[lindex $found 0] getInst]
        if {[cell_class $inst] ni $classes} {
            return [list $net "[[$inst getMaster] getName] [$inst getName]" $path]
        }
        if {[llength $path] > 100} {
            return [list $net "loop" $path]
        }
        lappend path $inst
        set net [[lindex [signal_pins $inst INPUT] 0] getNet]
    }
}

# THE LIST
# instance, cell, group, x_um, y_um, orientation, tab separated, below one header line.
set header "instance\tcell\tgroup\tx_um\ty_um\torientation"
set orientations {R0 R90 R180 R270 MY MX MXR90 MYR90}
set listed {}
set groups {}
set unparsed {}
set stream [open $spare_list]
set text [read $stream]
close $stream
set lines [split [string trimright $text "\n"] "\n"]
if {[lindex $lines 0] ne $header} {
    lappend unparsed "line 1: [expr {[lindex $lines 0] eq "" ? "no header" : "header [lindex $lines 0]"}]"
}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    set reason ""
    if {[llength $fields] != 6} {
        set reason "[llength $fields] fields"
    } else {
        lassign $fields name cell group x y orientation
        if {![regexp {^x(\d\d)y(\d\d)$} $group -> column row] || [scan $column %d] >= $columns || [scan $row %d] >= $rows} {
            set reason "group $group outside the $columns x $rows tiles"
        } elseif {![regexp "^spare_${group}_(.+)\$" $name -> kind] || ![dict exists $kind_master $kind]} {
            set reason "name $name is no kind of group $group"
        } elseif {[dict get $kind_master $kind] ne $cell} {
            set reason "$name is $cell, the settings make $kind a [dict get $kind_master $kind]"
        } elseif {![regexp {^-?[0-9]+\.[0-9]+$} $x] || ![regexp {^-?[0-9]+\.[0-9]+$} $y]} {
            set reason "location $x $y"
        } elseif {$orientation ni $orientations} {
            set reason "orientation $orientation"
        } elseif {[dict exists $listed $name]} {
            set reason "$name listed twice"
        }
    }
    if {$reason ne ""} {
        lappend unparsed "line $number: $reason"
        continue
    }
    dict set listed $name [list $cell $group $kind [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orientation]
    dict lappend groups $group $kind
}
if {[dict size $listed] == 0} {
    verdict list 0 "no spare in $spare_list[expr {[llength $unparsed] ? ", unparsed [first $unparsed 3]" : ""}]"
    finish
}
verdict list [expr {[llength $unparsed] == 0}] [expr {[llength $unparsed] ? "unparsed [first $unparsed 3]" : \
    "[dict size $listed] spares in [dict size $groups] groups"}]

# KINDS
# Every group holds every kind in the list and in the database.
set incomplete {}
dict for {group present} $groups {
    set missing {}
    foreach kind $kinds {
        if {$kind ni $present} {
            lappend missing "$kind unlisted"
        } elseif {[$block findInst spare_${group}_$kind] eq "NULL"} {
            lappend missing $kind
        }
    }
    if {[llength $missing] == [llength $kinds]} {
        lappend incomplete "$group has none of its [llength $kinds] kinds"
    } elseif {[llength $missing]} {
        lappend incomplete "$group lacks [join $missing {, }]"
    }
}
verdict kinds [expr {[llength $incomplete] == 0}] [expr {[llength $incomplete] ? \
    "[llength $incomplete] of [dict size $groups] groups incomplete: [first $incomplete 3]" : \
    "[dict size $groups] groups of [llength $kinds] kinds ([expr {[llength $kinds] - $tie_count}] cells, $tie_count ties)"}]

# UNCHANGED
# Master, location, orientation and lock as placed, and the dont_touch marks on everything but the flops.
set spares {}
set flops {}
set logic {}
set ties {}
set changes {}
set touch_marks 0
dict for {name record} $listed {
    lassign $record cell group kind x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        dict lappend changes removed $name
        continue
    }
    lappend spares $inst
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        dict lappend changes resized "$name $cell -> $master"
    }
    lassign [$inst getLocation] actual_x actual_y
    if {$actual_x != $x || $actual_y != $y} {
        dict lappend changes moved [format "%s (%.3f %.3f) -> (%.3f %.3f)" $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($actual_x) / $dbu}] [expr {double($actual_y) / $dbu}]]
    }
    if {[$inst getOrient] ne $orientation} {
        dict lappend changes turned "$name $orientation -> [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        dict lappend changes unlocked "$name [$inst getPlacementStatus]"
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
        continue
    }
    if {$cell eq $spare_tie} {
        lappend ties $inst
        foreach iterm [signal_pins $inst OUTPUT] {
            if {[$iterm getNet] ne "NULL"} {
                if {![[$iterm getNet] isDoNotTouch]} {
                    dict lappend changes "touchable net" [[$iterm getNet] getName]
                } else {
                    incr touch_marks
                }
            }
        }
    } else {
        lappend logic $inst
    }
    if {![$inst isDoNotTouch]} {
        dict lappend changes touchable $name
    } else {
        incr touch_marks
    }
}
set offenders {}
dict for {change names} $changes {
    lappend offenders "$change [llength $names] ([first $names 3])"
}
verdict unchanged [expr {[dict size $changes] == 0}] [expr {[dict size $changes] ? [join $offenders "; "] : \
    "[llength $spares] spares as listed and LOCKED, $touch_marks cells and tie nets dont_touch"}]

# TIED
# Logic, delay and diode inputs and the flops' D on a spare tie net of at most the tie fanout, and the
# outputs open.
set tie_names [lmap inst $ties {$inst getName}]
set untied {}
set driven {}
set tie_nets {}
set input_count 0
set output_count 0
set tied_pins {}
foreach inst $logic {
    lappend tied_pins {*}[signal_pins $inst INPUT]
    foreach iterm [signal_pins $inst OUTPUT] {
        incr output_count
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
            lappend driven "[pin_name $iterm] drives [$net getName]"
        }
    }
}
foreach inst $flops {
    lappend tied_pins [$inst findITerm D]
}
foreach iterm $tied_pins {
    incr input_count
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        lappend untied "[pin_name $iterm] floating"
        continue
    }
    set found [drivers $net]
    if {[llength $found] != 1 || [$net getBTermCount] > 0 || [[[lindex $found 0] getInst] getName] ni $tie_names} {
        set by [lmap driver $found {[$driver getInst] getName}]
        lappend untied "[pin_name $iterm] on [$net getName] driven by [expr {[llength $by] ? [join $by] : "nothing"}][expr {[$net getBTermCount] ? " and a port" : ""}]"
        continue
    }
    set count [llength [loads $net]]
    if {$count > $spare_tie_fanout} {
        lappend untied "[pin_name $iterm] on [$net getName] of $count loads"
        continue
    }
    dict set tie_nets [$net getName] $count
}
set offenders {}
if {[llength $untied]} {
    lappend offenders "[llength $untied] of $input_count inputs not tied: [first $untied 3]"
}
if {[llength $driven]} {
    lappend offenders "[llength $driven] of $output_count outputs not open: [first $driven 3]"
}
set widest [expr {[dict size $tie_nets] ? [tcl::mathfunc::max {*}[dict values $tie_nets]] : 0}]
verdict tied [expr {[llength $offenders] == 0}] [expr {[llength $offenders] ? [join $offenders "; "] : \
    "$input_count inputs on [dict size $tie_nets] tie nets of at most $widest loads (limit $spare_tie_fanout), $output_count outputs open"}]

# SUPPLIES
set unsupplied {}
set supply_pins 0
foreach inst $spares {
    set kinds_seen {}
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        lappend kinds_seen $type
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend unsupplied "[pin_name $iterm] unconnected"
        } elseif {[$net getName] ne $wanted} {
            lappend unsupplied "[pin_name $iterm] on [$net getName]"
        }
    }
    if {"POWER" ni $kinds_seen || "GROUND" ni $kinds_seen} {
        lappend unsupplied "[$inst getName] without a power or ground pin"
    }
}
verdict supplies [expr {[llength $unsupplied] == 0}] [expr {[llength $unsupplied] ? \
    "[llength $unsupplied] pins: [first $unsupplied 3]" : "$supply_pins pins of [llength $spares] spares on VDD and VSS"}]

# FLOPS
# The synchronized reset is the root, through buffers, of the most RESET_B pins outside the spares. It
# must be the output of the scan_mode bypass, a mux whose select comes from the scan_mode port.
set reset_roots {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [dict exists $listed [$inst getName]]} {
        continue
    }
    set root [lindex [trace_back [$pin getNet] buffer] 0]
    if {$root ne "NULL"} {
        dict incr reset_roots [$root getName]
    }
}
set reset_net "NULL"
set reset_problem ""
if {[dict size $reset_roots] == 0} {
    set reset_problem "no RESET_B pin outside the spares"
} else {
    set reset_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_roots] 0]
    set reset_net [$block findNet $reset_name]
    set found [drivers $reset_net]
    set bypass [expr {[llength $found] == 1 ? [[lindex $found 0] getInst] : "NULL"}]
    set select [expr {$bypass eq "NULL" ? "NULL" : [$bypass findITerm S]}]
    if {$select eq "NULL" || [lindex [trace_back [$select getNet] buffer] 1] ne "port scan_mode"} {
        set reset_problem "the root of most resets, $reset_name, is not a mux on scan_mode"
    } else {
        set reset_text "$reset_name of [[$bypass getMaster] getName] [$bypass getName]"
    }
}

set broken {}
set leaf_worst 0.0
set leaf_worst_name ""
set clock_depth {}
foreach inst $flops {
    set name [$inst getName]

    # Chain successor: the SCD of another scan flop or a scan_out port, through buffers
    set q [$inst findITerm Q]
    set successors {}
    set strays {}
    set pending [expr {[$q getNet] eq "NULL" ? {} : [list [$q getNet]]}]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend successors [$bterm getName]
            } else {
                lappend strays "port [$bterm getName]"
            }
        }
        foreach iterm [loads $net] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && $load ne $inst} {
                lappend successors [$load getName]
            } elseif {[cell_class $load] eq "buffer"} {
                set output [lindex [signal_pins $load OUTPUT] 0]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                lappend strays [pin_name $iterm]
            }
        }
    }
    if {[llength $successors] == 0} {
        lappend broken "$name Q drives no scan input"
    } elseif {[llength $strays]} {
        lappend broken "$name Q also drives [first $strays 2]"
    }

    # Chain predecessor: a scan flop's Q or a scan_in port, through buffers
    lassign [trace_back [[$inst findITerm SCD] getNet] buffer] net source path
    set driver [expr {[regexp {^\S+ (\S+)$} $source -> driver_name] ? [$block findInst $driver_name] : "NULL"}]
    if {![string match "port scan_in*" $source] && ($driver eq "NULL" || [$driver findITerm SCD] eq "NULL")} {
        lappend broken "$name SCD from $source"
    }

    # Scan enable through buffers
    lassign [trace_back [[$inst findITerm SCE] getNet] buffer] net source path
    if {$source ne "port scan_en"} {
        lappend broken "$name SCE from $source"
    }

    # Clock through buffers and inverters, of even count
    lassign [trace_back [[$inst findITerm CLK] getNet] {buffer inverter}] net source path
    set inverters [llength [lmap cell $path {expr {[cell_class $cell] eq "inverter" ? $cell : [continue]}}]]
    if {$source ne "port clk"} {
        lappend broken "$name CLK from $source"
    } elseif {$inverters % 2} {
        lappend broken "$name CLK through $inverters inverters"
    }
    lappend clock_depth [llength $path]

    # Reset through buffers to the synchronized reset, from a leaf driver within reach
    set leaf [[$inst findITerm RESET_B] getNet]
    lassign [trace_back $leaf buffer] net source path
    if {$reset_net eq "NULL" || $net ne $reset_net} {
        lappend broken "$name RESET_B from $source"
        continue
    }
    set leaf_driver [[lindex [drivers $leaf] 0] getInst]
    lassign [centre $inst] x y
    lassign [centre $leaf_driver] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach} {
        lappend broken [format "%s reset leaf %s driven %.0f um away by %s" $name [$leaf getName] $distance [$leaf_driver getName]]
    }
    if {$distance >= $leaf_worst} {
        set leaf_worst $distance
        set leaf_worst_name $name
    }
}
if {$reset_problem ne ""} {
    lappend broken $reset_problem
}
if {[llength $flops] == 0} {
    verdict flops 0 "no spare flop in the database[expr {[llength $broken] ? ", [first $broken 1]" : ""}]"
} elseif {[llength $broken]} {
    verdict flops 0 "[llength $broken] of [llength $flops]: [first $broken 3]"
} else {
    verdict flops 1 [format "%d flops in chains, on scan_en, on clk through %d to %d buffers, reset %s from leaves at most %.0f um away (%s, limit %.0f um)" \
        [llength $flops] [tcl::mathfunc::min {*}$clock_depth] [tcl::mathfunc::max {*}$clock_depth] $reset_text $leaf_worst $leaf_worst_name $reach]
}

# REACH
# Manhattan distance from each placed logic cell to the nearest group, centre to centre. A group's
# centre is the centre of the cells it still holds.
set group_centres {}
dict for {group present} $groups {
    set lx ""
    foreach kind $present {
        set inst [$block findInst spare_${group}_$kind]
        if {$inst eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        if {$lx eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
        } else {
            set lx [expr {min($lx, [$box xMin])}]
            set ly [expr {min($ly, [$box yMin])}]
            set ux [expr {max($ux, [$box xMax])}]
            set uy [expr {max($uy, [$box yMax])}]
        }
    }
    if {$lx ne ""} {
        lappend group_centres [expr {($lx + $ux) / 2.0 / $dbu}] [expr {($ly + $uy) / 2.0 / $dbu}]
    }
}
set distances {}
set far {}
set worst -1.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced] || [dict exists $listed [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set nearest ""
    foreach {group_x group_y} $group_centres {
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq ""} {
        set nearest Inf
    }
    lappend distances $nearest
    if {$nearest > $reach} {
        lappend far [format "%s (%.0f %.0f)" [$inst getName] $x $y]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_text [format "%s at (%.0f %.0f)" [$inst getName] $x $y]
    }
}
if {[llength $distances] == 0} {
    verdict reach 0 "no placed logic cell"
} else {
    set sorted [lsort -real $distances]
    set p99 [lindex $sorted [expr {int(ceil(0.99 * [llength $sorted])) - 1}]]
    set histogram {}
    set bounds {100 200 300 400 500}
    set low 0
    foreach bound [concat $bounds [list $reach Inf]] {
        set count 0
        foreach distance $distances {
            if {$distance >= $low && $distance < $bound || ($bound eq "Inf" && $distance >= $low)} {
                incr count
            }
        }
        lappend histogram [expr {$bound eq "Inf" ? [format ">%.0f" $low] : [format "%.0f-%.0f" $low $bound]}]:$count
        set low $bound
    }
    set summary [format "worst %.0f um %s, 99%% within %.0f um, limit %.0f um; cells by um %s" $worst $worst_text $p99 $reach [join $histogram " "]]
    verdict reach [expr {[llength $far] == 0}] [expr {[llength $far] ? \
        "[llength $far] of [llength $distances] cells beyond [format %.0f $reach] um: [first $far 3]; $summary" : \
        "[llength $distances] cells, $summary"}]
}

# BUDGET
# Placed cells as the sign-off counts them: standard cells and antenna cells, not fill or macros.
set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed_cells 0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_ANTENNACELL}} {
        continue
    }
    incr placed_cells
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set count_share [expr {$placed_cells ? double([llength $spares]) / $placed_cells : 1.0}]
set area_share [expr {$placed_area > 0 ? $spare_area / $placed_area : 1.0}]
verdict budget [expr {$count_share <= $spare_budget && $area_share <= $spare_budget}] \
    [format "%d spares and ties of %d placed cells (%.2f%%), %.0f of %.0f um2 (%.2f%%), limit %.0f%% each" \
        [llength $spares] $placed_cells [expr {100 * $count_share}] $spare_area $placed_area [expr {100 * $area_share}] [expr {100 * $spare_budget}]]

finish
