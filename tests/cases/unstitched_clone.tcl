source flow/common.tcl
read_db $results_dir/3_4_clone.odb
set block [ord::get_db_block]

# One clone taken out of its chain, its successor joined to its predecessor
set removed ""
foreach inst [$block getInsts] {
    if {![string match *_clone\[0-9\]* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set successor ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set successor $iterm
        }
    }
    if {$successor eq ""} {
        continue
    }
    set chain_net [[$inst findITerm SCD] getNet]
    [$inst findITerm SCD] disconnect
    $successor disconnect
    $successor connect $chain_net
    set removed [$inst getName]
    break
}
if {$removed eq ""} {
    utl::error FLW 31 "no clone with a direct chain successor found"
}
puts "Unstitched $removed"

write_db $results_dir/unstitched_clone.odb
