if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
} else {
    source flow/common.tcl
}
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$results_dir/2_1_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$results_dir/3_3_place_detail.odb"}]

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

# UTILIZATION AT FLOORPLAN
read_db $floorplan_db
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign [box_microns [$block getCoreArea]] core_lx core_ly core_ux core_uy
set utilization [expr {$used / ($core_ux - $core_lx) / ($core_uy - $core_ly)}]
set tolerance 0.02
verdict utilization [expr {abs($utilization - $core_utilization) <= $tolerance}] \
    [format "%.3f of %.2f x %.2f um, target %.2f +- %.2f" $utilization [expr {$core_ux - $core_lx}] \
        [expr {$core_uy - $core_ly}] $core_utilization $tolerance]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
verdict outline [expr {abs($aspect - $core_aspect) <= 0.05}] [format "aspect %.3f west to east, target %.2f" $aspect $core_aspect]
ord::get_db_block
[ord::get_db] destroy [ord::get_db]
