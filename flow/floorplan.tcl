source flow/common.tcl

# NETLIST
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_libraries
read_verilog $results_dir/1_2_yosys.v
link_design szeged_rect
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS CLEAN-UP
eliminate_dead_logic
# ABC buffers every long net, and the resizer rebuilds them from placed wires anyway.
remove_buffers
require_clean_setup

# OUTLINE
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}

initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set site_width 0.48
utl::report [format "Synthesized cells %d, cell area %.0f um2, macro area %.0f um2" $cell_count $cell_area $macro_area]
utl::report [format "Core %.2f x %.2f um, utilization %.3f" $core_width [expr {$core_uy - $core_ly}] \
    [expr {($cell_area + $macro_area) / $core_width / ($core_uy - $core_ly)}]]

# TRACKS
# The platform's tracks miss the cell pin grid, so Metal1 to Metal5 use the site width and the row pitch divisor.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal [join $signal_layers -]

# MACROS
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$name.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 3 "Expected one macro matching $name, found [llength $found]"
    }
    return [lindex $found 0]
}

foreach {name corner orientation} [concat $band_macros $mesh_macro] {
    set inst [find_macro $name]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    switch $corner {
        north-west { set x $core_lx; set y [expr {$core_uy - $height}] }
        north-east { set x [expr {$core_ux - $width}]; set y [expr {$core_uy - $height}] }
        south-west { set x $core_lx; set y $core_ly }
        south-east { set x [expr {$core_ux - $width}]; set y $core_ly }
        north {
            set x [expr {$core_lx + round(($core_width - $width) / 2 / $site_width) * $site_width}]
            set y [expr {$core_uy - $height}]
        }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED

    # Keep-out ring, as an instance halo and as a hard blockage clipped to the core
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    set blockage_lx [expr {max($core_lx, [$box xMin] / double($dbu) - $macro_halo)}]
    set blockage_ly [expr {max($core_ly, [$box yMin] / double($dbu) - $macro_halo)}]
    set blockage_ux [expr {min($core_ux, [$box xMax] / double($dbu) + $macro_halo)}]
    set blockage_uy [expr {min($core_uy, [$box yMax] / double($dbu) + $macro_halo)}]
    create_blockage -region [list $blockage_lx $blockage_ly $blockage_ux $blockage_uy] -inst [$inst getName]
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, mostly on SRAM pins. The resizer puts
# a tie cell beside each tied pin, and its -max_fanout does not make them share one.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 -max_fanout 8 $library/$cell/$pin
}

# Neighbouring tied pins of one macro then share a tie cell, up to the fanout limit of 8, in the order of
# the pins along the macro's edge. The kept cell is moved to the middle of its pins.
set tie_groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [$net getITermCount] != 2} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            set load $iterm
        }
    }
    if {![[[$load getInst] getMaster] isBlock]} continue
    lassign [$load getAvgXY] found load_x load_y
    dict lappend tie_groups "$master [[$load getInst] getName]" [list $load_x $load_y $inst $net $load]
}
set ties_before 0
set ties_after 0
dict for {key members} $tie_groups {
    set members [lsort -real -index 1 [lsort -real -index 0 $members]]
    incr ties_before [llength $members]
    for {set first 0} {$first < [llength $members]} {incr first 8} {
        set group [lrange $members $first [expr {$first + 7}]]
        lassign [lindex $group 0] x y keep keep_net
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member load_x load_y inst net load
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
            if {$inst eq $keep} continue
            $load disconnect
            $load connect $keep_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        $keep setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
        incr ties_after
    }
}
utl::report "Macro tie cells shared: $ties_before before, $ties_after after"

# MACRO LEGALITY
set halo [expr {round($macro_halo * $dbu)}]
set macros [lmap {name corner orientation} [concat $band_macros $mesh_macro] {find_macro $name}]
foreach inst $macros {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 6 "Macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] in {MX R180} && ![[$inst getMaster] getSymmetryX]} {
        utl::error FLW 7 "Macro [$inst getName] may not be mirrored in y"
    }
    if {[$inst getOrient] in {MY R180} && ![[$inst getMaster] getSymmetryY]} {
        utl::error FLW 7 "Macro [$inst getName] may not be mirrored in x"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] - $halo < [$other_box xMax] && [$other_box xMin] < [$box xMax] + $halo
                && [$box yMin] - $halo < [$other_box yMax] && [$other_box yMin] < [$box yMax] + $halo} {
            utl::error FLW 8 "Macros [$inst getName] and [$other getName] overlap within their halos"
        }
    }
}

# ROWS
# The platform has no tap or endcap cells, so rows are only cut around the macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The pins keep the places of release 1.1, which the SoC's floorplan holds. flow/pins.tcl is written from
# that release's abstract (make pin-positions), and every pin is placed fixed.
source flow/pins.tcl

report_design_area
save_stage 2_1_floorplan
