source flow/common.tcl

# DATABASE
set branch_db [expr {[info exists ::env(BRANCH_DB)] ? $::env(BRANCH_DB) : "$results_dir/6_final.odb"}]
set branch_out [expr {[info exists ::env(BRANCH_OUT)] ? $::env(BRANCH_OUT) : "build/power_report/branches.tsv"}]
file mkdir [file dirname $branch_out]

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $branch_db
set block [ord::get_db_block]

# MASTER CLASSES
# Repeaters are told by their Liberty function, so that a delay cell or inverter on a clock net
# counts as a tree cell whatever its name.
set master_class {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master isBlock]} {
            set class macro
        } elseif {[regexp {^sg13g2_s?lgcp_} $name]} {
            set class gate
        } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
            set class repeater
        } elseif {[regexp {^sg13g2_antennanp} $name]} {
            set class diode
        } else {
            set class other
        }
        dict set master_class $name $class
    }
}

proc class_of {inst} {
    global master_class
    return [dict get $master_class [[$inst getMaster] getName]]
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# CLOCK NETWORK
# Walks forward from the clock port. A repeater or gate takes the level of its input net plus one,
# and a gate starts a branch of its own.
set kind {}
set branch {}
set level {}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    puts "CLOCK BRANCHES FAIL: no clock port clk in $branch_db"
    exit 1
}
set queue [list [list [$clock_port getNet] free 0]]
set position 0
while {$position < [llength $queue]} {
    lassign [lindex $queue $position] net net_branch depth
    incr position
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $kind $name]} {
            continue
        }
        switch [class_of $inst] {
            repeater {
                set output [signal_output $inst]
                if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
                    dict set kind $name load
                } else {
                    dict set kind $name tree
                    lappend queue [list $output $net_branch [expr {$depth + 1}]]
                }
                dict set branch $name $net_branch
                dict set level $name [expr {$depth + 1}]
            }
            gate {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                set gate_name [string map {\\ {}} $name]
                dict set kind $name gate
                dict set branch $name $gate_name
                dict set level $name [expr {$depth + 1}]
                set output [signal_output $inst]
                if {$output ne "NULL"} {
                    lappend queue [list $output $gate_name [expr {$depth + 1}]]
                }
            }
            macro {
                dict set kind $name macro
                dict set branch $name $net_branch
            }
            diode {
                continue
            }
            default {
                dict set kind $name register
                dict set branch $name $net_branch
            }
        }
    }
}

# REGISTERS OFF THE NETWORK
# A clock pin that the walk never reached keeps the branch "unreached", which the power report rejects.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kind $name] || [class_of $inst] eq "diode"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "CLOCK"} {
            dict set kind $name [dict get {macro macro gate gate repeater register other register} [class_of $inst]]
            dict set branch $name unreached
            break
        }
    }
}

# UNITS
# A cell named inside a top-level instance belongs to that instance. Flattened logic is counted in the
# unit of the nearest register or macro it feeds, and what feeds none in the unit of its driver. Reset,
# scan enable and scan data pins are not followed back, because their buffer trees reach every unit.
set unit {}
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set clean [string map {\\ {}} $name]
    if {[dict exists $kind $name] && [dict get $kind $name] in {tree load gate}} {
        dict set unit $name "clock tree"
    } elseif {[regexp {^(u_[A-Za-z0-9_]+)\.} $clean -> top]} {
        dict set unit $name $top
        lappend queue $inst
    } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
        dict set unit $name physical
    }
}
set skipped_pins {RESET_B SET_B SCE SCD}

# Back from register inputs
set position 0
while {$position < [llength $queue]} {
    set inst [lindex $queue $position]
    incr position
    set name [$inst getName]
    set inst_unit [dict get $unit $name]
    set inst_branch [expr {[dict exists $branch $name] ? [dict get $branch $name] : "none"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in $skipped_pins} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[dict exists $unit $source_name]} {
            continue
        }
        dict set unit $source_name $inst_unit
        if {![dict exists $branch $source_name]} {
            dict set branch $source_name $inst_branch
        }
        lappend queue $source
    }
}

# Forward from the driver
set queue {}
foreach inst [$block getInsts] {
    if {[dict exists $unit [$inst getName]]} {
        lappend queue $inst
    }
}
set position 0
while {$position < [llength $queue]} {
    set inst [lindex $queue $position]
    incr position
    set inst_unit [dict get $unit [$inst getName]]
    if {$inst_unit in {"clock tree" physical}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            set target [$sink getInst]
            if {![dict exists $unit [$target getName]]} {
                dict set unit [$target getName] $inst_unit
                lappend queue $target
            }
        }
    }
}

# TABLE
set table [open $branch_out w]
puts $table "instance\tmaster\tkind\tbranch\tlevel\tunit"
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set inst_kind [expr {[dict exists $kind $name] ? [dict get $kind $name] : "logic"}]
    if {$inst_kind eq "logic" && [dict get $master_class $master] eq "macro"} {
        set inst_kind macro
    }
    set inst_branch [expr {[dict exists $branch $name] ? [dict get $branch $name] : "none"}]
    set inst_level [expr {[dict exists $level $name] ? [dict get $level $name] : "-"}]
    set inst_unit [expr {[dict exists $unit $name] ? [dict get $unit $name] : "top level"}]
    puts $table [join [list [string map {\\ {}} $name] $master $inst_kind $inst_branch $inst_level $inst_unit] \t]
    dict incr counts $inst_kind
}
close $table

puts "clock branches of $branch_db written to $branch_out"
dict for {inst_kind count} $counts {
    puts [format "%-10s %7d" $inst_kind $count]
}
