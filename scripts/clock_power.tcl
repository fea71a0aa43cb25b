source flow/common.tcl

# LIBRARIES AND DATABASE
# Power is read at the typical corner, as the sign-off reads it, on wires estimated from placement.
set database $::env(CLOCK_POWER_DB)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/rc.tcl
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# Data pins take the activity of the last sign-off workload where their names still exist. Clock pins
# are set below from their branch, because a new tree has new names and a new gate has no history.
set activity_file $::env(CLOCK_POWER_ACTIVITY)
if {![file exists $activity_file]} {
    utl::error FLW 80 "activity file $activity_file is missing"
}
namespace eval ::so {}
source $activity_file
set clock_rate [lindex $::so::activity(clk) 0]

# Open fraction of each gate on the workload, as pattern=fraction pairs that match gate names. A gate
# that has a GCLK entry in the activity file takes it from there, and one without must be matched.
set open_fraction {}
foreach pair [split [expr {[info exists ::env(CLOCK_POWER_FRACTIONS)] ? $::env(CLOCK_POWER_FRACTIONS) : ""}]] {
    if {$pair eq ""} continue
    lassign [split $pair =] pattern fraction
    dict set open_fraction $pattern $fraction
}

# CLOCK NETWORK
# Walk from the clk port through buffers, inverters and gates. Each net keeps the fraction of clock
# edges that reach it.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set queue [list $clock_net 1.0]
set clock_pins 0
set tree_cells 0
set gate_count 0
set network_cells {}
set clock_sinks {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net fraction]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set rate [expr {$clock_rate * $fraction}]
        sta::set_power_pin_activity [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $rate [expr {0.5 * $fraction}]
        incr clock_pins
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend clock_sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            sta::set_power_pin_activity [get_pins [$inst getName]/[[$output getMTerm] getName]] $rate [expr {0.5 * $fraction}]
            incr tree_cells
            lappend network_cells [$inst getName]
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet] $fraction
            }
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
            set gate [$inst getName]
            set gate_fraction ""
            if {[info exists ::so::activity($gate.GCLK)]} {
                set gate_fraction [expr {[lindex $::so::activity($gate.GCLK) 0] / $clock_rate}]
            }
            dict for {pattern fraction} $open_fraction {
                if {[string match $pattern $gate]} {
                    set gate_fraction $fraction
                }
            }
            if {$gate_fraction eq ""} {
                utl::error FLW 81 "gate $gate has no open fraction"
            }
            set output [$inst findITerm GCLK]
            sta::set_power_pin_activity [get_pins $gate/GCLK] [expr {$clock_rate * $gate_fraction}] [expr {0.5 * $gate_fraction}]
            incr gate_count
            lappend network_cells $gate
            utl::report [format "gate %-40s open %.4f" $gate $gate_fraction]
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet] $gate_fraction
            }
        }
    }
}
utl::report "clock network: $tree_cells buffers and inverters, $gate_count gates, $clock_pins clock pins"

# CLOCK PIN SLEW
# The sign-off holds every register clock pin to 150 ps at the typical corner.
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach name $clock_sinks {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
    if {$slew > 0.150} {
        incr slow_pins
    }
}
utl::report [format "CLOCK PIN SLEW worst %.3f ns at %s, %d of %d pins above 0.150 ns" $worst_slew $worst_pin $slow_pins [llength $clock_sinks]]

# REPORTS
report_power
set sizes {}
set clock_total 0.0
foreach name $network_cells {
    set inst [get_cells $name]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set clock_total [expr {$clock_total + $power}]
    dict incr sizes [get_property $inst ref_name]
}
dict for {master count} $sizes {
    utl::report [format "  %-20s %6d" $master $count]
}
utl::report [format "CLOCK NETWORK %d cells %.3f mW" [llength $network_cells] [expr {$clock_total * 1e3}]]
