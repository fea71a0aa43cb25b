source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1

# START
# Release 1.0's final database, as make builds it from the frozen scripts, is read and never written.
set start_db build/flow/results/ihp-sg13g2/szeged_rect/base/6_final.odb
set patch_file $::env(ECO_PATCH)
read_libraries
read_db $start_db
read_constraints
set block [ord::get_db_block]
set reports_dir build/flow/reports/ihp-sg13g2/szeged_rect/$variant
file mkdir $reports_dir
source $patch_file

# NETLIST CHANGE
# The patch file comes from scripts/eco_patch.py. Each net that it names must exist and each old
# connection must be as the derivation saw it, or the stage stops.
remove_fillers
set touched {}
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        utl::error FLW 81 "ECO cell $name ($master_name) cannot be created"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match "${variant}_net_*" $net_name]} {
                utl::error FLW 82 "ECO net $net_name is not in the start database"
            }
            set net [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin] connect $net
        lappend touched $net_name
    }
}
foreach connection $eco_reconnect {
    lassign $connection inst_name pin old_name new_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
        utl::error FLW 83 "$inst_name/$pin is on [[$iterm getNet] getName], not on $old_name"
    }
    $iterm disconnect
    $iterm connect [$block findNet $new_name]
    lappend touched $old_name $new_name
    utl::report "ECO: $inst_name/$pin moved from $old_name to $new_name"
}
set touched [lsort -unique $touched]
global_connect

# PLACEMENT
# A new cell goes to the mean of the pins that it joins: the driver of each net that it reads and the
# loads of the net that it drives. Cells that join only other new cells take the mean of those, so the
# chain lies between its ends. Every start cell is locked while the new ones are legalized.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

set anchors {}
foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {[lsearch -exact $added $owner] >= 0} {
                continue
            }
            if {[$iterm getIoType] eq "INPUT" && [$other getIoType] ne "OUTPUT"} {
                continue
            }
            lappend points [pin_location $other]
        }
    }
    dict set anchors $inst $points
}

set places {}
foreach inst $added {
    dict set places $inst [list 0 0]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set points [dict get $anchors $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner ne $inst && [lsearch -exact $added $owner] >= 0 && $round > 0} {
                    lappend points [dict get $places $owner]
                }
            }
        }
        if {![llength $points]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set places $inst [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
    }
}

foreach inst $added {
    lassign [dict get $places $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# HOLD ON THE NEW PATHS
# A tapped register can sit on another branch of the tree than the register that the new logic feeds.
# In the first trial of this stage cfg_valid, clocked through the configuration clock gate 0.27 ns
# before evt_line, reached it with 0.007 ns of hold at the fast corner. Each input of a new cell that a
# start cell drives is timed on release 1.0's extracted SPEF, with a placement estimate for the nets that
# the change made or touched, and gets a delay cell when its hold slack is under the flow's margin.
source flow/rc.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $start_db]_$corner.spef
}
set hold_margin 0.08
proc hold_slack {pin} {
    set worst 1.0
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -through $pin -path_delay min -corner $corner] {
            set worst [expr {min($worst, [$path_end slack] * 1e9)}]
        }
    }
    return $worst
}
set hold_cells 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [lsearch -exact $added $driver] >= 0} {
            continue
        }
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        set slack [hold_slack [get_pins $pin_name]]
        utl::report [format "ECO: hold at %s from %s, %.3f ns estimated" $pin_name [$net getName] $slack]
        if {$slack >= $hold_margin} {
            continue
        }
        incr hold_cells
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] ${variant}_hold_$hold_cells]
        set delayed [odb::dbNet_create $block ${variant}_hold_net_$hold_cells]
        [$delay findITerm A] connect $net
        $iterm disconnect
        $iterm connect $delayed
        [$delay findITerm X] connect $delayed
        lassign [dict get $places $inst] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        lappend added $delay
        lappend touched [$delayed getName]
        utl::report [format "ECO: %s (sg13g2_dlygate4sd1_1) put before %s, hold %.3f ns estimated" \
            [$delay getName] $pin_name [hold_slack [get_pins $pin_name]]]
    }
}
global_connect
utl::report "ECO: $hold_cells delay cells for hold"

set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $added {
    lassign [$inst getLocation] x y
    utl::report [format "ECO: %s (%s) placed near (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst $added {
    lassign [$inst getLocation] x y
    utl::report [format "ECO: %s legalized at (%.2f, %.2f) %s" [$inst getName] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] [$inst getOrient]]
}
check_placement -verbose

# ROUTING
# Only the nets that the change touched lose their wires. Every other wire is kept, as in the
# facing-cut reroute of the frozen flow.
routing_resources
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "ECO: [llength $touched] nets to route: [join $touched { }]"
global_route -congestion_report_file $reports_dir/5_5_eco_congestion.rpt
detailed_route -output_drc $reports_dir/5_5_eco_drc.rpt -verbose 1

# ANTENNAS
if {[check_antennas -report_file $reports_dir/5_5_eco_antennas.log] > 0} {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $reports_dir/5_5_eco_drc.rpt -verbose 1
    if {[check_antennas -report_file $reports_dir/5_5_eco_antennas.log] > 0} {
        utl::error FLW 84 "Antenna violations after the ECO, see $reports_dir/5_5_eco_antennas.log"
    }
}

# FILLER CELLS
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
save_stage 5_5_eco

# EXTRACTED TIMING
extract_layout $results_dir/5_5_eco.spef
report_corner_timing
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            report_checks -through $pin -path_delay max -corner slow -format full_clock_expanded -digits 3
            report_checks -through $pin -path_delay min -corner fast -format full_clock_expanded -digits 3
        }
    }
}
