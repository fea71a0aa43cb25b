source flow/common.tcl
load_stage 3_1_spares

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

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
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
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
# Flops are cut into horizontal strips of equal count. Each chain runs east through the lower half of
# its strip and back west through the upper half, so both of its ends lie near the west edge.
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
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]

    # Chain input through a port buffer
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set head [lindex $order 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $net
    [$head findITerm SCD] connect $net

    set previous $head
    foreach inst [lrange $order 1 end] {
        [$inst findITerm SCD] connect [output_net $previous]
        set previous $inst
    }
    foreach inst $order {
        [$inst findITerm SCE] connect $scan_enable
    }

    # Chain output through a port buffer, dropping the tie that held the port low
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [output_net $previous]
    set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm X] connect $net
    $scan_out connect $net
    if {[$tied getITermCount] == 1 && [$tied getBTermCount] == 0} {
        set tie [[$tied getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    utl::report "Chain $chain: [llength $order] flops"
}

global_connect
save_stage 3_2_scan_stitch
