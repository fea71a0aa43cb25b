source flow/common.tcl
load_stage 3_1_place_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $spare_tiles columns rows
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]

# FILLED TILES
# Cell area is summed by tile from the global placement, and the macros with their halos are taken
# off each tile's area.
set halo [expr {round($macro_halo * $dbu)}]
set cell_area {}
set macro_area {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set tile_lx [expr {[$core xMin] + $column * $tile_width}]
                set tile_ly [expr {[$core yMin] + $row * $tile_height}]
                set overlap_x [expr {min([$box xMax] + $halo, $tile_lx + $tile_width) - max([$box xMin] - $halo, $tile_lx)}]
                set overlap_y [expr {min([$box yMax] + $halo, $tile_ly + $tile_height) - max([$box yMin] - $halo, $tile_ly)}]
                if {$overlap_x > 0 && $overlap_y > 0} {
                    dict incr macro_area [list $column $row] [expr {round(double($overlap_x) * $overlap_y / $dbu / $dbu)}]
                }
            }
        }
        continue
    }
    set column [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile_width)}]
    set row [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile_height)}]
    set master [$inst getMaster]
    dict incr cell_area [list $column $row] [expr {round(double([$master getWidth]) * [$master getHeight] / $dbu / $dbu)}]
}

set filled {}
set filled_area 0.0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile [list $column $row]
        set free [expr {$tile_width * $tile_height / $dbu / $dbu}]
        if {[dict exists $macro_area $tile]} {
            set free [expr {$free - [dict get $macro_area $tile]}]
        }
        set area [expr {[dict exists $cell_area $tile] ? [dict get $cell_area $tile] : 0}]
        if {$free > 0 && $area >= $spare_fill * $free} {
            lappend filled $tile
            set filled_area [expr {$filled_area + $free}]
        }
    }
}
utl::report [format "Spare groups: %d of %d tiles hold logic, %.3f mm2 outside the macro halos" \
    [llength $filled] [expr {$columns * $rows}] [expr {$filled_area / 1e6}]]

# ROWS
# Each row piece left by the halo cuts, by its lower edge.
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc piece_for {y lx ux} {
    global row_pieces
    if {![dict exists $row_pieces $y]} {
        return ""
    }
    foreach piece [dict get $row_pieces $y] {
        lassign $piece piece_lx piece_ux orient
        if {$lx >= $piece_lx && $ux <= $piece_ux} {
            return $orient
        }
    }
    return ""
}

# A group's three rows are centred on the tile centre, or on the nearest place where all three fit
# inside row pieces, searched outwards by row and then by 10 um steps along the row.
proc group_origin {centre_x centre_y widths} {
    global row_height site_width block core
    set width [tcl::mathfunc::max {*}$widths]
    set base [expr {[$core yMin] + round(($centre_y - 1.5 * $row_height - [$core yMin]) / $row_height) * $row_height}]
    set step [expr {round(10.0 * [$block getDbUnitsPerMicron] / $site_width) * $site_width}]
    for {set shift 0} {$shift <= 20} {incr shift} {
        foreach x_shift [list [expr {$shift * $step}] [expr {-$shift * $step}]] {
            for {set ring 0} {$ring <= 10} {incr ring} {
                foreach y_shift [list $ring [expr {-$ring}]] {
                    set lx [expr {[$core xMin] + round(($centre_x - $width / 2.0 - [$core xMin]) / $site_width) * $site_width + $x_shift}]
                    set ly [expr {$base + $y_shift * $row_height}]
                    set orients {}
                    foreach row_width $widths index {0 1 2} {
                        lappend orients [piece_for [expr {$ly + $index * $row_height}] $lx [expr {$lx + $row_width}]]
                    }
                    if {"" ni $orients} {
                        return [list $lx $ly $orients]
                    }
                }
            }
        }
    }
    return ""
}

# GROUPS
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# The synchronized reset is the net on the most RESET_B pins, the output of the scan_mode bypass.
set reset_loads {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict incr reset_loads [[$pin getNet] getName]
    }
}
set reset_net ""
dict for {name loads} $reset_loads {
    if {$reset_net eq "" || $loads > [dict get $reset_loads $reset_net]} {
        set reset_net $name
    }
}
set reset_net [$block findNet $reset_net]
utl::report "Spare flops: clock [$clock_net getName], reset [$reset_net getName] ([dict get $reset_loads [$reset_net getName]] loads)"

set tie_master [$db findMaster $spare_tie]
set spares {}
set logic {}
set ties {}
set tie_nets {}
set list_file [open $results_dir/spares.tsv w]
puts $list_file "instance\tcell\tgroup\tx_um\ty_um\torientation"
foreach tile $filled {
    lassign $tile column row
    set group [format "x%02dy%02d" $column $row]
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile_width}]
    set centre_y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]

    # Row contents, the tie cells after the last row's gates
    set tie_count 0
    foreach members $spare_group {
        foreach {kind cell} $members {
            if {$cell eq "sg13g2_antennanp"} {
                incr tie_count
                continue
            }
            foreach mterm [[$db findMaster $cell] getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
                        && [$mterm getName] ni {CLK RESET_B SCD SCE}} {
                    incr tie_count
                }
            }
        }
    }
    set tie_count [expr {($tie_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set layout $spare_group
    set last [lindex $layout end]
    for {set index 0} {$index < $tie_count} {incr index} {
        lappend last tie_$index $spare_tie
    }
    lset layout end $last
    set widths {}
    foreach members $layout {
        set width 0
        foreach {kind cell} $members {
            incr width [[$db findMaster $cell] getWidth]
        }
        lappend widths $width
    }
    set origin [group_origin $centre_x $centre_y $widths]
    if {$origin eq ""} {
        utl::error FLW 60 "No room for spare group $group near ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}])"
    }
    lassign $origin lx ly orients

    # Placement, locked
    set group_cells {}
    foreach members $layout orient $orients index {0 1 2} {
        set x $lx
        foreach {kind cell} $members {
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            $inst setOrient $orient
            $inst setLocation $x [expr {$ly + $index * $row_height}]
            $inst setPlacementStatus LOCKED
            incr x [$master getWidth]
            lappend spares $inst
            if {$cell eq $spare_tie} {
                lappend ties $inst
            } else {
                lappend group_cells $inst
            }
            puts $list_file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $cell $group \
                [expr {double($x - [$master getWidth]) / $dbu}] [expr {double($ly + $index * $row_height) / $dbu}] $orient]
        }
    }

    # Inputs tied, flops on the free-running clock, the synchronized reset and the scan enable
    set tied {}
    foreach inst $group_cells {
        if {[$inst findITerm SCD] ne "NULL"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $scan_enable
            lappend tied [$inst findITerm D]
            continue
        }
        lappend logic $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
                lappend tied $iterm
            }
        }
    }
    for {set index 0} {$index < $tie_count} {incr index} {
        set tie [$block findInst spare_${group}_tie_$index]
        set net [odb::dbNet_create $block spare_${group}_low_$index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $tied [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend tie_nets $net
    }
}
close $list_file

# SUPPLIES, THEN DONT_TOUCH
# global_connect passes over dont_touch cells, so the marks come after it.
global_connect
set floating 0
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    utl::error FLW 61 "$floating spare supply pins have no net"
}
foreach inst [concat $logic $ties] {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# BUDGET
set spare_area 0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_count 0
set total_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::report [format "Spare cells: %d in %d groups (%d ties), %.0f um2, %.2f%% of %d cells and %.2f%% of %.0f um2" \
    [llength $spares] [llength $filled] [llength $ties] $spare_area \
    [expr {100.0 * [llength $spares] / $cell_count}] $cell_count [expr {100.0 * $spare_area / $total_area}] $total_area]

save_stage 3_1_spares
