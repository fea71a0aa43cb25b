if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
} else {
    source flow/common.tcl
}
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$results_dir/2_1_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$results_dir/3_3_place_detail.odb"}]
# A final database holds the tree, repair and fill cells, which the density limit does not count, and
# its chains run through repair buffers and delay cells. Its chains are held by check_chains.tcl and the
# scan shift simulation instead.
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placement"}]
if {$check_stage ni {placement final}} {
    puts "FLOORPLAN CHECK FAIL: CHECK_STAGE must be placement or final, not $check_stage"
    exit 1
}

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts [format "%-14s PASS  %s" $name $detail]
    } else {
        puts [format "%-14s FAIL  %s" $name $detail]
        incr failures
    }
}

proc skipped {name reason} {
    puts [format "%-14s SKIP  %s" $name $reason]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    set width [expr {min($aux, $bux) - max($alx, $blx)}]
    set height [expr {min($auy, $buy) - max($aly, $bly)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$name.*" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

# Follows a net back through buffers and inverters to the port that drives it.
proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc same_box {box wanted} {
    foreach actual $box figure $wanted {
        if {abs($actual - $figure) >= 0.005} {
            return 0
        }
    }
    return 1
}
proc box_figures {box dbu} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# FLOORPLAN DATABASE
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
set die [box_figures [$block getDieArea] $dbu]
set core_box [box_figures [$block getCoreArea] $dbu]
verdict die [expr {[same_box $die $die_area] && [same_box $core_box $core_area]}] \
    [format "die %.2f x %.2f um, core (%.2f %.2f) (%.2f %.2f), fixed die %.2f x %.2f um" \
        [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}] {*}$core_box \
        [expr {[lindex $die_area 2] - [lindex $die_area 0]}] [expr {[lindex $die_area 3] - [lindex $die_area 1]}]]

# UTILIZATION
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set utilization [expr {$used / $width / $height}]
set tolerance 0.02
verdict utilization [expr {abs($utilization - $core_utilization) <= $tolerance}] \
    [format "%.3f of a %.2f x %.2f um core, target %.2f +- %.2f" $utilization $width $height $core_utilization $tolerance]
verdict outline [expr {abs($width / $height - $core_aspect) <= 0.05}] \
    [format "aspect %.3f with the long axis west to east, target %.2f" [expr {$width / $height}] $core_aspect]

# PLACED DATABASE
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [box_microns [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_microns [$block getDieArea]] die_lx die_ly die_ux die_uy
verdict placed-die [expr {[same_box [list $die_lx $die_ly $die_ux $die_uy] $die_area]
    && [same_box [list $core_lx $core_ly $core_ux $core_uy] $core_area]}] \
    [format "die %.2f x %.2f um in the placed database" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]

# MACROS
set macro_boxes {}
foreach {name corner orientation} [concat $band_macros $mesh_macro] {
    set inst [find_macro $name]
    if {$inst eq ""} {
        verdict macro 0 "$name not found"
        continue
    }
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    dict set macro_boxes $name [list $lx $ly $ux $uy]
    set flush_west [expr {abs($lx - $core_lx) < 0.005}]
    set flush_east [expr {abs($ux - $core_ux) < 0.005}]
    set flush_south [expr {abs($ly - $core_ly) < 0.005}]
    set flush_north [expr {abs($uy - $core_uy) < 0.005}]
    switch $corner {
        north-west { set placed [expr {$flush_north && $flush_west}] }
        north-east { set placed [expr {$flush_north && $flush_east}] }
        south-west { set placed [expr {$flush_south && $flush_west}] }
        south-east { set placed [expr {$flush_south && $flush_east}] }
        north {
            set offset [expr {($lx - $core_lx) - ($core_ux - $ux)}]
            set placed [expr {$flush_north && abs($offset) <= 1.0}]
        }
    }
    set actual [$inst getOrient]
    verdict macro [expr {$placed && $actual eq $orientation && [$inst getPlacementStatus] in {LOCKED FIRM}}] \
        [format "%s %s %s at (%.2f %.2f), wanted %s %s" $name [$inst getName] $actual $lx $ly $corner $orientation]
}

# KEEP-OUTS
foreach {name box} $macro_boxes {
    set inst [find_macro $name]
    set halo [$inst getHalo]
    set halo_ok [expr {$halo ne "NULL" && [microns [$halo xMin]] >= $macro_halo && [microns [$halo yMin]] >= $macro_halo
        && [microns [$halo xMax]] >= $macro_halo && [microns [$halo yMax]] >= $macro_halo}]
    lassign $box lx ly ux uy
    set ring [list [expr {max($core_lx, $lx - $macro_halo)}] [expr {max($core_ly, $ly - $macro_halo)}] \
        [expr {min($core_ux, $ux + $macro_halo)}] [expr {min($core_uy, $uy + $macro_halo)}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set blockage_box [box_microns [$blockage getBBox]]
        if {![$blockage isSoft] && abs([overlap $blockage_box $ring] - [overlap $ring $ring]) < 1.0} {
            set covered 1
        }
    }
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        if {[overlap [box_microns [$other getBBox]] $ring] > 0} {
            incr intruders
        }
    }
    verdict keep-out [expr {$halo_ok && $covered && $intruders == 0}] \
        "$name halo [expr {$halo_ok ? "$macro_halo um" : "missing"}], blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
}

# PINS
set band_height [expr {[lindex [dict get $macro_boxes u_band_left_even] 3] - [lindex [dict get $macro_boxes u_band_left_even] 1]}]
set channel_ly [expr {$core_ly + $band_height + $macro_halo}]
set channel_uy [expr {$core_uy - $band_height - $macro_halo}]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach pattern $west_pins {
        if {[string match $pattern $name]} { set side west }
    }
    foreach pattern $east_pins {
        if {[string match $pattern $name]} { set side east }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pin_count
            lassign [box_microns $box] lx ly ux uy
            set y [expr {($ly + $uy) / 2}]
            set on_west [expr {abs($lx - $die_lx) < 0.005}]
            set on_east [expr {abs($ux - $die_ux) < 0.005}]
            set in_channel [expr {$y >= $channel_ly && $y <= $channel_uy}]
            set layer_ok [expr {[[$box getTechLayer] getRoutingLevel] <= [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]}]
            if {!$in_channel || !$layer_ok || ($side eq "west" && !$on_west) || ($side eq "east" && !$on_east) || $side eq ""} {
                lappend misplaced [format "%s (%.2f %.2f %s)" $name $lx $y [[$box getTechLayer] getName]]
            }
        }
    }
}
verdict pins [expr {[llength $misplaced] == 0 && $pin_count > 0}] \
    [format "%d signal pins, channel %.2f to %.2f um%s" $pin_count $channel_ly $channel_uy \
        [expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]]

# LOCAL DENSITY
# Placeable area per tile comes from the rows, which are already cut around the macros and halos.
set band_width [expr {[lindex [dict get $macro_boxes u_band_left_even] 2] - [lindex [dict get $macro_boxes u_band_left_even] 0]}]
set regions [dict create \
    west [list $core_lx $channel_ly [expr {$core_lx + $band_width}] $channel_uy] \
    centre [list [expr {$core_lx + $band_width + $macro_halo}] $core_ly [expr {$core_ux - $band_width - $macro_halo}] $core_uy] \
    east [list [expr {$core_ux - $band_width}] $channel_ly $core_ux $channel_uy]]
set free {}
set filled {}
proc tile_key {x y} {
    global density_tile core_lx core_ly
    return [list [expr {int(($x - $core_lx) / $density_tile)}] [expr {int(($y - $core_ly) / $density_tile)}]]
}
foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] lx ly ux uy
    set x $lx
    while {$x < $ux} {
        set end [expr {min($ux, (floor(($x - $core_lx) / $density_tile) + 1) * $density_tile + $core_lx)}]
        set key [tile_key $x [expr {($ly + $uy) / 2}]]
        set area [expr {($end - $x) * ($uy - $ly)}]
        dict set free $key [expr {[dict exists $free $key] ? [dict get $free $key] + $area : $area}]
        set x $end
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    set key [tile_key [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
    set area [expr {($ux - $lx) * ($uy - $ly)}]
    dict set filled $key [expr {[dict exists $filled $key] ? [dict get $filled $key] + $area : $area}]
}
if {$check_stage eq "final"} {
    set regions {}
    skipped density "the limit holds the detailed placement, and a final database holds tree, repair and fill cells"
}
dict for {region box} $regions {
    lassign $box rlx rly rux ruy
    set region_free 0.0
    set region_filled 0.0
    set worst 0.0
    set worst_at ""
    dict for {key area} $free {
        lassign $key column row
        set x [expr {$core_lx + ($column + 0.5) * $density_tile}]
        set y [expr {$core_ly + ($row + 0.5) * $density_tile}]
        if {$x < $rlx || $x > $rux || $y < $rly || $y > $ruy} {
            continue
        }
        set cells [expr {[dict exists $filled $key] ? [dict get $filled $key] : 0.0}]
        set region_free [expr {$region_free + $area}]
        set region_filled [expr {$region_filled + $cells}]
        if {$area >= 0.25 * $density_tile * $density_tile && $cells / $area > $worst} {
            set worst [expr {$cells / $area}]
            set worst_at [format "(%.0f %.0f)" $x $y]
        }
    }
    set mean [expr {$region_free > 0 ? $region_filled / $region_free : 0.0}]
    verdict density [expr {$worst <= $density_limit}] \
        [format "%s mean %.3f, worst %.0f um tile %.3f at %s, limit %.2f" $region $mean $density_tile $worst $worst_at $density_limit]
}

# SCAN CHAINS
set flops {}
set raw_reset {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm RESET_B] ne "NULL"} {
        dict set flops [$inst getName] 0
        if {[driving_port [[$inst findITerm RESET_B] getNet]] eq "rst_n"} {
            lappend raw_reset [$inst getName]
        }
    }
}
# The next element on a chain is found through any buffer tree that repair put on the shift path.
proc chain_successor {net port} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [list port $port]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list flop $inst]
            }
            if {$pin eq "A" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set last ""
    set ended 0
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL" && $length <= [dict size $flops]} {
        lassign [chain_successor $net "scan_out\[$chain\]"] kind item
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind ne "flop"} {
            break
        }
        dict incr flops [$item getName]
        set last [$item getName]
        incr length
        set net [[$item findITerm Q] getNet]
    }
    lappend lengths $length
    if {!$ended} {
        lappend broken "chain $chain stops after $length flops"
    } elseif {$last in $raw_reset} {
        lappend broken "chain $chain ends on synchronizer flop $last"
    }
}
set missing 0
set repeated 0
dict for {name count} $flops {
    if {$count == 0} { incr missing }
    if {$count > 1} { incr repeated }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$check_stage eq "final"} {
    skipped scan "chains of a final database are traced by check_chains.tcl and shifted by the scan shift simulation"
} else {
verdict scan [expr {[llength $broken] == 0 && $missing == 0 && $repeated == 0 && $longest - $shortest <= 2}] \
    "[dict size $flops] flops, lengths $lengths, $missing outside every chain, $repeated in two[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"
}

# ROUTING LAYERS
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
                && [[$decoder getLayer] getRoutingLevel] > $top_signal} {
            incr high_wires
        }
    }
}
set special_layers {}
set other_supplies {}
set supply_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    if {[$net getName] ni {VDD VSS}} {
        lappend other_supplies [$net getName]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict incr special_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_ok [expr {[dict keys $supply_pins] eq [list $supply_layer] && [llength $other_supplies] == 0}]
foreach layer [dict keys $special_layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $supply_level} {
        set supply_ok 0
    }
}
verdict layers [expr {[$block getMaxRoutingLayer] <= $top_signal && $high_wires == 0 && $supply_ok}] \
    "signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], $high_wires shapes above, grid on [dict keys $special_layers], supply pins on [dict keys $supply_pins]"

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
