source flow/common.tcl
set clone_from [expr {[info exists ::env(CLONE_FROM)] ? $::env(CLONE_FROM) : "3_3_place_detail"}]
set clone_to [expr {[info exists ::env(CLONE_TO)] ? $::env(CLONE_TO) : "3_4_clone"}]
load_stage $clone_from
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set fanout_limit 24
set inverter_master [[ord::get_db] findMaster sg13g2_inv_2]

# CELL CLASSES
set repeaters {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $repeaters $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell ne "" && [$cell is_buffer]} {
            dict set repeaters $name buffer
        } elseif {$cell ne "" && [$cell is_inverter]} {
            dict set repeaters $name inverter
        } else {
            dict set repeaters $name ""
        }
    }
}

proc repeater_kind {inst} {
    global repeaters
    return [dict get $repeaters [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return "NULL"
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return "NULL"
}

# LOADS THROUGH BUFFERS AND INVERTERS
# Returns every cell input behind the net with its polarity. Clock, scan-enable and reset pins are
# left out, as in the fanout check.
proc fanout_leaves {net} {
    set leaves {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set inverted [lindex $pending end]
        set net [lindex $pending end-1]
        set pending [lrange $pending 0 end-2]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set kind [repeater_kind $inst]
            if {$kind ne ""} {
                set output [repeater_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]
                }
                continue
            }
            if {[[$iterm getMTerm] getName] in {SCE RESET_B} || [$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                continue
            }
            lappend leaves $iterm $inverted
        }
    }
    return $leaves
}

proc pipeline_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && [$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc report_fanout {label} {
    global fanout_limit
    set over 0
    set worst 0
    foreach inst [pipeline_flops] {
        set count [expr {[llength [fanout_leaves [[$inst findITerm Q] getNet]]] / 2}]
        set worst [expr {max($worst, $count)}]
        if {$count > $fanout_limit} {
            incr over
        }
    }
    utl::report "Fanout $label: $over flops over $fanout_limit loads, worst $worst"
}

# Removes buffers and inverters left without loads, working back from the net towards its driver.
# Nets are passed by name, because an earlier sweep may already have destroyed them.
proc sweep_repeaters {name protected} {
    set net [[ord::get_db_block] findNet $name]
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {[repeater_kind $inst] eq "" || [$inst getName] in $protected} {
            return
        }
        set input [[repeater_input $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection along the longer side of the bounding box. Each item is {x y weight payload},
# and every part holds a weight of at most size.
proc split_by_location {items size} {
    set total 0
    foreach item $items {
        incr total [lindex $item 2]
    }
    set parts [expr {($total + $size - 1) / $size}]
    if {$parts <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    while {1} {
        set low_parts [expr {$parts / 2}]
        set high_parts [expr {$parts - $low_parts}]
        set target [expr {double($total) * $low_parts / $parts}]
        set cut -1
        set best ""
        set low 0
        for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
            incr low [lindex $sorted $index 2]
            if {$low <= $low_parts * $size && $total - $low <= $high_parts * $size
                    && ($best eq "" || abs($low - $target) < $best)} {
                set best [expr {abs($low - $target)}]
                set cut $index
            }
        }
        if {$cut >= 0} {
            break
        }
        incr parts
    }
    return [concat [split_by_location [lrange $sorted 0 $cut] $size] \
        [split_by_location [lrange $sorted [expr {$cut + 1}] end] $size]]
}

# STARTING POINT
report_fanout "before cloning"
estimate_parasitics -placement
report_worst_slack -max -digits 3

# SCAN PORT PATHS
# The buffers between the ports and the chain ends are kept and joined to the new ends later.
set protected {}
set head_nets {}
set tail_taps {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {if {[$iterm getIoType] eq "INPUT"} {set iterm} else continue}]
        if {[llength $loads] != 1 || [repeater_kind [[lindex $loads 0] getInst]] ne "buffer"} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        lappend protected [$inst getName]
        set net [[repeater_output $inst] getNet]
    }
    lappend head_nets $net

    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tap "NULL"
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [repeater_kind [$driver getInst]] ne "buffer"} {
            break
        }
        set tap [repeater_input [$driver getInst]]
        lappend protected [[$driver getInst] getName]
        set net [$tap getNet]
        if {[$net getITermCount] != 2 || [$net getBTermCount] != 0} {
            break
        }
    }
    if {$tap eq "NULL"} {
        utl::error FLW 21 "scan_out\[$chain\] is not driven through a buffer"
    }
    lappend tail_taps $tap
}

# UNSTITCHING
# Every scan input is freed before cloning, so the chain link does not count as a load and the
# chains can be rebuilt by location with the clones. Shift-path buffers left idle are removed.
set freed {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
        continue
    }
    lappend freed [[$scan_input getNet] getName]
    $scan_input disconnect
}
foreach name [lsort -unique $freed] {
    sweep_repeaters $name $protected
}

# SOURCE NETS
# Walks back through buffers to the net that a port or a logic cell drives.
proc source_net {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [repeater_kind [$driver getInst]] ne "buffer"} {
            break
        }
        set net [[repeater_input [$driver getInst]] getNet]
    }
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Flops binned by location, to find a nearby leaf of the clock, reset and scan-enable trees.
set bin_size 100000
set bins {}
foreach inst [pipeline_flops] {
    lassign [centre $inst] x y
    dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $inst
}

# A leaf already at the fanout limit of the kit's Liberty is passed over, because one more load there
# makes the electrical repair split the net with two buffers.
set leaf_fanout 8

set leaf_loads {}

proc net_loads {net} {
    global leaf_loads
    set name [$net getName]
    if {![dict exists $leaf_loads $name]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr loads
            }
        }
        dict set leaf_loads $name $loads
    }
    return [dict get $leaf_loads $name]
}

proc nearby_leaf {x y pin source} {
    global bins bin_size source_of leaf_fanout
    set column [expr {$x / $bin_size}]
    set row [expr {$y / $bin_size}]
    for {set ring 0} {$ring < 40} {incr ring} {
        set best ""
        set best_distance ""
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins [list $i $j]]} {
                    continue
                }
                foreach inst [dict get $bins [list $i $j]] {
                    set net [[$inst findITerm $pin] getNet]
                    if {$net eq "NULL"} {
                        continue
                    }
                    set name [$net getName]
                    if {![dict exists $source_of $name]} {
                        dict set source_of $name [source_net $net]
                    }
                    if {[dict get $source_of $name] ne $source || [net_loads $net] >= $leaf_fanout} {
                        continue
                    }
                    lassign [centre $inst] flop_x flop_y
                    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return ""
}
set source_of {}

# CLONES
# One load of every flop is kept free for its chain successor, so groups hold one load less than
# the limit. A clone's D pin is a new load on the flop that drives it, so the passes repeat until no
# flop is over.
# A clone shares D with its original. Clock, reset and scan enable come from the leaf of the same
# buffered net nearest to the clone, because the original's own leaf can be millimetres away and
# a long reset leaf failed recovery by 1.8 ns.
set group_size [expr {$fanout_limit - 1}]
set clone_count 0
set cloned_flops {}
set clone_root {}
set clone_numbers {}
for {set pass 1} {$pass <= 5} {incr pass} {
    set pass_clones 0
    foreach inst [pipeline_flops] {
        set q_net [[$inst findITerm Q] getNet]
        set leaves [fanout_leaves $q_net]
        set count [expr {[llength $leaves] / 2}]
        if {$count <= $group_size} {
            continue
        }
        set root [expr {[dict exists $clone_root [$inst getName]] ? [dict get $clone_root [$inst getName]] : [$inst getName]}]
        set root_net [expr {[dict exists $clone_root [$q_net getName]] ? [dict get $clone_root [$q_net getName]] : [$q_net getName]}]
        lappend cloned_flops $root

        # The D pins of one flop and its clones move together, so that they keep one D net.
        set families {}
        set singles {}
        foreach {iterm inverted} $leaves {
            set load [[$iterm getInst] getName]
            if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                set family [expr {[dict exists $clone_root $load] ? [dict get $clone_root $load] : $load}]
                dict lappend families $family [list $iterm $inverted]
            } else {
                lappend singles [list $iterm $inverted]
            }
        }
        dict for {family members} $families {
            if {[llength $members] > $group_size} {
                utl::warn FLW 22 "$family and its clones have [llength $members] D pins on one net and are split"
                lappend singles {*}$members
                dict unset families $family
            }
        }
        set items {}
        foreach member $singles {
            lappend items [concat [centre [[lindex $member 0] getInst]] [list 1 [list $member]]]
        }
        dict for {family members} $families {
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign [centre [[lindex $member 0] getInst]] x y
                incr sum_x $x
                incr sum_y $y
            }
            set weight [llength $members]
            lappend items [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}] $weight $members]
        }
        set groups [split_by_location $items $group_size]

        # The original keeps the group holding the driver of its own D, otherwise the nearest one.
        set d_net [[$inst findITerm D] getNet]
        set d_driver [expr {$d_net eq "NULL" || [$d_net getFirstOutput] eq "NULL" ? "" : [[[$d_net getFirstOutput] getInst] getName]}]
        lassign [centre $inst] flop_x flop_y
        set kept -1
        set nearest ""
        set centroids {}
        set index 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            set weight 0
            foreach item $group {
                lassign $item x y count members
                incr sum_x [expr {$x * $count}]
                incr sum_y [expr {$y * $count}]
                incr weight $count
                foreach member $members {
                    if {[[[lindex $member 0] getInst] getName] eq $d_driver} {
                        set kept $index
                    }
                }
            }
            set centroid_x [expr {$sum_x / $weight}]
            set centroid_y [expr {$sum_y / $weight}]
            lappend centroids [list $centroid_x $centroid_y]
            set distance [expr {abs($centroid_x - $flop_x) + abs($centroid_y - $flop_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set nearest_index $index
            }
            incr index
        }
        if {$kept < 0} {
            set kept $nearest_index
        }

        set master [$inst getMaster]
        set index 0
        foreach group $groups centroid $centroids {
            if {[incr index] - 1 == $kept} {
                continue
            }
            incr clone_count
            incr pass_clones
            dict incr clone_numbers $root
            set number [dict get $clone_numbers $root]
            lassign $centroid centroid_x centroid_y
            set clone [odb::dbInst_create $block $master "${root}_clone$number"]
            $clone setLocation [expr {$centroid_x - [$master getWidth] / 2}] [expr {$centroid_y - [$master getHeight] / 2}]
            $clone setPlacementStatus PLACED
            dict set clone_root [$clone getName] $root
            [$clone findITerm D] connect $d_net
            foreach pin {CLK RESET_B SCE} {
                set net [[$inst findITerm $pin] getNet]
                set leaf [nearby_leaf $centroid_x $centroid_y $pin [source_net $net]]
                if {$leaf ne ""} {
                    dict incr leaf_loads [$leaf getName]
                }
                [$clone findITerm $pin] connect [expr {$leaf eq "" ? $net : $leaf}]
            }
            set clone_net [odb::dbNet_create $block "${root_net}_clone$number"]
            dict set clone_root [$clone_net getName] $root_net
            [$clone findITerm Q] connect $clone_net

            set inverted_net "NULL"
            set emptied {}
            foreach member [concat {*}[lmap item $group {lindex $item 3}]] {
                lassign $member iterm inverted
                lappend emptied [[$iterm getNet] getName]
                $iterm disconnect
                if {!$inverted} {
                    $iterm connect $clone_net
                    continue
                }
                if {$inverted_net eq "NULL"} {
                    set inverter [odb::dbInst_create $block $inverter_master "[$clone getName]_inverter"]
                    $inverter setLocation $centroid_x $centroid_y
                    $inverter setPlacementStatus PLACED
                    [repeater_input $inverter] connect $clone_net
                    set inverted_net [odb::dbNet_create $block "${root_net}_clone${number}_inverted"]
                    [repeater_output $inverter] connect $inverted_net
                }
                $iterm connect $inverted_net
            }
            foreach name [lsort -unique $emptied] {
                sweep_repeaters $name $protected
            }
        }
    }
    utl::report "Clone pass $pass: $pass_clones new flops"
    if {$pass_clones == 0} {
        break
    }
}
utl::report "Cloned [llength [lsort -unique $cloned_flops]] flops into $clone_count new flops"

# SCAN FLOPS
# A flop whose reset comes straight from rst_n is a synchronizer stage and must not end a chain.
proc port_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [repeater_kind [$driver getInst]] ne "buffer"} {
            return ""
        }
        set net [[repeater_input [$driver getInst]] getNet]
    }
    return ""
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    return [$q getNet]
}

set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
    if {[port_source [[$inst findITerm RESET_B] getNet]] eq "rst_n"} {
        lappend synchronizer $inst
    }
}
set flop_count [llength $flops]
utl::report "Stitching $flop_count scan flops into $scan_chain_count chains, [llength $synchronizer] on the raw reset"

# CHAIN ORDER
# Same order as the stitching stage: horizontal strips of equal count, each chain east through the
# lower half of its strip and back west through the upper half.
set chains {}
set sorted [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set strip [lrange $sorted $first $last]
    set middle [expr {[llength $strip] / 2}]
    set outward [lsort -integer -index 0 [lrange $strip 0 [expr {$middle - 1}]]]
    set inward [lsort -integer -decreasing -index 0 [lrange $strip $middle end]]
    set order {}
    foreach item [concat $outward $inward] {
        lappend order [lindex $item 2]
    }
    set index [expr {[llength $order] - 1}]
    while {[lindex $order $index] in $synchronizer} {
        incr index -1
    }
    set tail [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail
    lappend chains $order
}

# STITCHING
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    [[lindex $order 0] findITerm SCD] connect [lindex $head_nets $chain]
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
        [$inst findITerm SCD] connect [output_net $previous]
        set previous $inst
    }
    set tap [lindex $tail_taps $chain]
    set old_net [[$tap getNet] getName]
    $tap disconnect
    $tap connect [output_net $previous]
    sweep_repeaters $old_net $protected
    utl::report "Chain $chain: [llength $order] flops"
}
global_connect

# ELECTRICAL REPAIR
# Clone outputs, the shared D nets and the new chain links are mended here.
free_test_controls
estimate_parasitics -placement
repair_design
global_connect
functional_mode

# SETUP REPAIR
# The shared D nets now reach every clone, so the paths into them are repaired on ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 10
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
report_fanout "after cloning"
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $clone_to
