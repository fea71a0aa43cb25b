source flow/common.tcl

# DATABASE
set database $::env(MACRO_CLOCK_DB)
read_db $database
puts "Macro clocks of $database"
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# TRACE
# Each macro's A_CLK must reach the clk port through buffers and inverters only. A macro behind a clock
# gate misses every access in a cycle after the gate was closed.
set failed 0
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set path {}
    set net [[$inst findITerm A_CLK] getNet]
    set verdict ""
    while {$verdict eq ""} {
        if {$net eq "NULL"} {
            set verdict "unconnected"
        } elseif {$net eq $clock_net} {
            set verdict "PASS"
        } elseif {[$net getBTermCount] > 0} {
            set verdict "reaches port [[lindex [$net getBTerms] 0] getName]"
        } else {
            set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {[llength $drivers] != 1} {
                set verdict "net [$net getName] has [llength $drivers] drivers"
                continue
            }
            set driver [[lindex $drivers 0] getInst]
            set master [[$driver getMaster] getName]
            lappend path "[$driver getName] ($master)"
            if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
                set verdict "driven through $master [$driver getName]"
                continue
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    if {$verdict ne "PASS"} {
        set failed 1
    }
    puts [format "%-28s %-5s %2d cells, first %s%s" [$inst getName] [expr {$verdict eq "PASS" ? "PASS" : "FAIL"}] \
        [llength $path] [lindex $path 0] [expr {$verdict eq "PASS" ? "" : ", $verdict"}]]
}

if {$macros != 5} {
    puts "MACRO CLOCK CHECK FAIL: $macros macros found, 5 expected"
    exit 1
}
if {$failed} {
    puts "MACRO CLOCK CHECK FAIL"
    exit 1
}
puts "MACRO CLOCK CHECK PASS"
