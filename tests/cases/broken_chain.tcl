source flow/common.tcl
read_libraries
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir

# Scan inputs reached from a net through buffers
proc scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {$cell ne "" && [$cell is_buffer]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_inputs [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Flop 500 of chain 5 skipped
# Its successor takes the scan input of the skipped flop, so the chain is one flop shorter and the
# skipped flop hangs off the same net.
set chain 5
set position 500
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set index 1} {$index <= $position + 1} {incr index} {
    set loads [scan_inputs $net]
    if {[llength $loads] != 1} {
        utl::error FLW 41 "chain $chain has [llength $loads] scan loads at flop $index"
    }
    set flop [[lindex $loads 0] getInst]
    if {$index == $position} {
        set skipped $flop
    }
    set net [[$flop findITerm Q] getNet]
}
set successor [$flop findITerm SCD]
$successor disconnect
$successor connect [[$skipped findITerm SCD] getNet]
puts "Chain $chain skips [$skipped getName], [$flop getName] now follows its predecessor"

write_db $scan_dir/broken_chain.odb
