source flow/common.tcl
source flow/facing_cuts.tcl

# START
# Release 1.3's final database is read and never written. The group sits in the left tap cache near
# the middle of the die, among registers with few loads.
set start_db build/flow/results/ihp-sg13g2/szeged_rect/base/6_final.odb
set trial_group x08y04
set source_loads 3                       ;# most loads on the register output that the gate taps
read_db $start_db
set block [ord::get_db_block]
set reports_dir build/flow/reports/ihp-sg13g2/szeged_rect/$variant
file mkdir $reports_dir

# WIRES BY LAYER
# Each net's wire as a list of segments, vias and patches for each metal and cut layer, so that the
# nets that the router changed can be counted layer by layer.
proc cut_layer {via} {
    global cut_layers
    set name [$via getName]
    if {![info exists cut_layers($name)]} {
        set cut_layers($name) $name
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                set cut_layers($name) [[$box getTechLayer] getName]
            }
        }
    }
    return $cut_layers($name)
}

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point ""
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set point ""
            }
            4 - 5 {
                set next [lrange [$decoder getPoint] 0 1]
                if {$point ne ""} {
                    dict lappend shapes $layer "wire [lsort [list $point $next]]"
                }
                set point $next
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                dict lappend shapes [cut_layer $via] "[$via getName] $point"
                set layer [[$decoder getLayer] getName]
            }
            8 {
                dict lappend shapes $layer "patch $point"
            }
        }
    }
    dict for {layer list} $shapes {
        dict set shapes $layer [lsort $list]
    }
    return $shapes
}

proc wire_points {net} {
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {4 5}} {
            lappend points [lrange [$decoder getPoint] 0 1]
        }
    }
    return $points
}

proc all_wires {block} {
    set wires {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set wires [$net getName] [wire_shapes $net]
        }
    }
    return $wires
}

proc all_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set wires_before [all_wires $block]
set places_before [all_places $block]

# SPARE CELLS
set gate [$block findInst spare_${trial_group}_nand2]
set flop [$block findInst spare_${trial_group}_flop_a]
if {$gate eq "NULL" || $flop eq "NULL"} {
    utl::error FLW 90 "Spare group $trial_group has no nand2 or flop_a in $start_db"
}
set flop_d [$flop findITerm D]
set gate_inputs [list [$gate findITerm A] [$gate findITerm B]]
set tie_nets {}
foreach iterm [concat $gate_inputs [list $flop_d]] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_${trial_group}_low_* [$net getName]]} {
        utl::error FLW 91 "[$iterm getName] is not on a tie net of group $trial_group"
    }
    lappend tie_nets $net
}
set tie_nets [lsort -unique $tie_nets]
if {[[$gate findITerm Y] getNet] ne "NULL"} {
    utl::error FLW 92 "[$gate getName] output is already connected"
}

# SOURCE REGISTER
# The nearest register whose output net drives few loads, is no port and is free to change. The gate's
# two inputs are its only new loads.
lassign [$gate getLocation] gate_x gate_y
set source ""
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    set q [$inst findITerm Q]
    if {$clock eq "NULL" || $q eq "NULL" || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set net [$q getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $source_loads} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$source eq "" || $distance < [lindex $source 0]
            || ($distance == [lindex $source 0] && [string compare [$inst getName] [lindex $source 1]] < 0)} {
        set source [list $distance [$inst getName] $net $loads]
    }
}
if {$source eq ""} {
    utl::error FLW 93 "No register with at most $source_loads loads near [$gate getName]"
}
lassign $source distance source_name source_net source_count
utl::report [format "Spare trial: %s Q (%s, %d loads) taken from %.2f um" $source_name [$source_net getName] \
    $source_count [expr {$distance / 1000.0}]]

# CONNECTIONS
# A dont_touch tie net refuses to give up a pin (ODB-0372), so its mark is cleared for the edit and set
# again after it. The gate stays free, as it now carries logic.
routing_resources
global_route -start_incremental
$gate setDoNotTouch 0
foreach net $tie_nets {
    $net setDoNotTouch 0
}
set gate_output [odb::dbNet_create $block spare_${trial_group}_nand2_out]
foreach iterm $gate_inputs {
    $iterm disconnect
    $iterm connect $source_net
}
$flop_d disconnect
$flop_d connect $gate_output
[$gate findITerm Y] connect $gate_output
foreach net $tie_nets {
    $net setDoNotTouch 1
}
set touched [concat $tie_nets [list $source_net $gate_output]]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    utl::report "Spare trial: [$net getName] to route: [join $pins { }]"
}
global_route -end_incremental

# DETAILED ROUTING
# Fill cells stay in place. The router reads every kept wire and may move neighbouring ones.
set drc_report $reports_dir/spare_trial_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
    utl::error FLW 94 "The router wrote no DRC report"
}
set markers [drt::detailed_route_num_drvs]
utl::report "Spare trial: $markers routing violations left"
if {$markers > 0} {
    utl::error FLW 95 "$markers routing violations left, see $drc_report"
}

# ROUTED NETS
# A touched net needs a wire that reaches every pin. Any other signal net with two pins or more must
# still have one.
set unrouted {}
foreach net $touched {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted "[$net getName] (no wire)"
        continue
    }
    set points [wire_points $net]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set reached 0
        foreach point $points {
            lassign $point x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            lappend unrouted "[$net getName] ([$iterm getName] not reached)"
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted "[$net getName] (no wire)"
    }
}
set unrouted [lsort -unique $unrouted]
foreach line $unrouted {
    utl::report "Spare trial: unrouted $line"
}
if {[llength $unrouted]} {
    utl::error FLW 96 "[llength $unrouted] nets or pins are unrouted"
}

# ANTENNAS
# No diode can be added in a metal-only change, so a violation stops the trial.
set antenna_report $reports_dir/spare_trial_antennas.log
set antennas [check_antennas -report_file $antenna_report]
utl::report "Spare trial: $antennas antenna violations"
if {$antennas > 0} {
    utl::error FLW 97 "$antennas antenna violations, see $antenna_report"
}

# FACING CUTS
# The facing-cut reroute would remove the fill, so a pair here stops the trial instead.
set pairs [facing_cut_pairs $block]
foreach pair $pairs {
    lassign $pair net_a net_b layer x y
    utl::report "Spare trial: facing $layer cuts at ($x, $y) on $net_a and $net_b"
}
utl::report "Spare trial: [llength $pairs] pairs of facing cuts"
if {[llength $pairs]} {
    utl::error FLW 98 "[llength $pairs] pairs of facing cuts on different nets"
}

# CELLS
set moved 0
set places_after [all_places $block]
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        utl::report "Spare trial: $name changed from $place"
        incr moved
    }
}
if {$moved || [dict size $places_after] != [dict size $places_before]} {
    utl::error FLW 99 "Cells changed: $moved of [dict size $places_before] moved, resized or removed,\
        [dict size $places_after] instances now"
}
utl::report "Spare trial: [dict size $places_after] instances, none added, moved, resized or removed"

# CHANGED WIRES
proc changed_layers {before after} {
    set layers {}
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
        set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
        if {$old ne $new} {
            lappend layers $layer
        }
    }
    return $layers
}

set wires_after [all_wires $block]
set touched_names [lmap net $touched {$net getName}]
set changed 0
set neighbours 0
set layer_counts {}
set wire_report [open $reports_dir/spare_trial_wires.rpt w]
puts $wire_report "net\ttouched\tlayers"
dict for {name after} $wires_after {
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
    if {$before eq $after} {
        continue
    }
    incr changed
    set touched_net [expr {$name in $touched_names}]
    if {!$touched_net} {
        incr neighbours
    }
    set layers [changed_layers $before $after]
    foreach layer $layers {
        dict incr layer_counts $layer
    }
    puts $wire_report "$name\t[expr {$touched_net ? "yes" : "no"}]\t[join $layers ,]"
}
close $wire_report
utl::report "Spare trial: wires differ on $changed nets, [expr {$changed - $neighbours}] touched and $neighbours neighbours"
foreach layer [lsort [dict keys $layer_counts]] {
    utl::report "Spare trial: $layer differs on [dict get $layer_counts $layer] nets"
}

# The routed database takes the name that the final stage reads, so flow/final.tcl writes the
# database, netlist, DEF, GDS and extracted timing of the trial unchanged.
save_stage 5_6_reroute
