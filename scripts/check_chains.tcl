source flow/common.tcl

# DATABASE
if {[info exists ::env(CHAIN_DB)]} {
    set chain_db $::env(CHAIN_DB)
} else {
    set chain_db [lindex [lsort -dictionary [glob $results_dir/\[0-9\]_*.odb]] end]
}
read_libraries
read_db $chain_db
puts "Scan chains of $chain_db"
set block [ord::get_db_block]
set balance_limit 0.05

# CELL CLASSES
set buffers {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $buffers $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set buffers $name [expr {$cell ne "" && [$cell is_buffer]}]
    }
}

proc is_buffer {inst} {
    global buffers
    return [dict get $buffers [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Every scan input and scan output port reached from the net through buffers.
proc scan_loads {net} {
    set reached {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend reached [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend reached [list flop $inst]
            } elseif {[is_buffer $inst]} {
                set output [buffer_output $inst]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $reached
}

proc port_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return ""
        }
        set net [buffer_input [$driver getInst]]
    }
    return ""
}

# FLOPS
# The synchronizer's first stage is the flop on the raw reset whose Q feeds the D of the other.
set flops {}
set raw_reset {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    dict set flops [$inst getName] 0
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [port_source [$reset getNet]] eq "rst_n"} {
        lappend raw_reset $inst
    }
}
set first_stage {}
foreach inst $raw_reset {
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "D" && $load in $raw_reset && $load ne $inst} {
                lappend first_stage [$inst getName]
            } elseif {[is_buffer $load]} {
                lappend pending [buffer_output $load]
            }
        }
    }
}
set first_stage [lsort -unique $first_stage]
puts "[dict size $flops] flops, synchronizer first stage: [expr {[llength $first_stage] ? [join $first_stage] : "not found"}]"

# CHAIN TRACE
set failures {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    set ending "no path from scan_in\[$chain\]"
    while {$net ne "NULL"} {
        set reached [scan_loads $net]
        if {[llength $reached] != 1} {
            set ending [expr {[llength $reached] ? "fork into [llength $reached] loads after $length flops" : "open after $length flops"}]
            break
        }
        lassign [lindex $reached 0] kind item
        if {$kind eq "port"} {
            set ending [expr {$item eq "scan_out\[$chain\]" ? "" : "reaches $item"}]
            break
        }
        set name [$item getName]
        if {![dict exists $flops $name]} {
            set ending "passes $name, which is not a flop"
            break
        }
        if {[incr length] > [dict size $flops]} {
            set ending "loops"
            break
        }
        dict incr flops $name
        set last $name
        set net [[$item findITerm Q] getNet]
    }
    if {$ending eq "" && $last in $first_stage} {
        set ending "ends on the synchronizer's first stage $last"
    }
    if {$ending ne ""} {
        lappend failures "chain $chain $ending"
    }
    lappend lengths $length
    puts [format "chain %d  %5d flops  %s" $chain $length [expr {$ending eq "" ? "ends at scan_out\[$chain\] after $last" : $ending}]]
}

# MEMBERSHIP AND BALANCE
set missing {}
set repeated {}
dict for {name count} $flops {
    if {$count == 0} {
        lappend missing $name
    } elseif {$count > 1} {
        lappend repeated $name
    }
}
foreach name [lrange $missing 0 9] {
    puts "outside every chain: $name"
}
foreach name [lrange $repeated 0 9] {
    puts "on more than one chain: $name"
}
if {[llength $missing]} {
    lappend failures "[llength $missing] flops outside every chain"
}
if {[llength $repeated]} {
    lappend failures "[llength $repeated] flops on more than one chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $balance_limit) * $shortest} {
    lappend failures "lengths $shortest to $longest differ by more than [expr {round($balance_limit * 100)}]%"
}
puts "[dict size $flops] flops, chain lengths $shortest to $longest"

if {[llength $failures]} {
    foreach failure $failures {
        puts "fail: $failure"
    }
    puts "CHAIN CHECK FAIL ([llength $failures])"
    exit 1
}
puts "CHAIN CHECK PASS"
exit 0
