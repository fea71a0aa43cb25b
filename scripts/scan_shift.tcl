source flow/common.tcl

# DATABASE
if {![info exists ::env(SCAN_DB)] || ![file exists $::env(SCAN_DB)]} {
    puts "SCAN SHIFT FAIL: no database in SCAN_DB ([expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "not set"}])"
    exit 1
}
set scan_db $::env(SCAN_DB)
set scan_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "build/scan_shift"}]
file mkdir $scan_dir
read_libraries
read_db $scan_db
set block [ord::get_db_block]
puts "Scan shift netlist from $scan_db"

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

# SCAN FLOPS
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        incr scan_flops
    }
}
puts "$scan_flops scan flops"

# CHAIN WALK
# Scan inputs and scan output ports reached from a net through buffers.
proc chain_loads {net} {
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

set walk_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set ending "no net on scan_in\[$chain\]"
    while {$net ne "NULL"} {
        set reached [chain_loads $net]
        if {[llength $reached] != 1} {
            set ending [expr {[llength $reached] ? "forks into [llength $reached] loads after $length flops" : "is open after $length flops"}]
            break
        }
        lassign [lindex $reached 0] kind item
        if {$kind eq "port"} {
            set ending [expr {$item eq "scan_out\[$chain\]" ? "" : "reaches $item after $length flops"}]
            break
        }
        if {[incr length] > $scan_flops} {
            set ending "loops"
            break
        }
        set net [[$item findITerm Q] getNet]
    }
    lappend walk_lengths [expr {$ending eq "" ? $length : -1}]
    puts [format "walk chain %d  %s" $chain [expr {$ending eq "" ? "$length flops" : $ending}]]
}

# GATE NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $scan_dir/szeged_rect.v

# SIMULATION NETLIST
# With zero-delay cell models a flop clocked a few events later on the clock tree already sees the new
# output of its neighbour and the chain loses a bit. Every flop output is therefore moved to its own
# net and reaches the old one through a 100 ps assign, well inside the 40 ns shift cycle.
set source [open $scan_dir/szeged_rect.v]
set lines [split [read $source] "\n"]
close $source
set body {}
set declarations {}
set assigns {}
set first_instance -1
set flop 0
foreach line $lines {
    if {[regexp {^ ([A-Za-z_]\w*) (\\\S+ |\S+) +\(} $line -> master]} {
        set flop [string match sg13g2_*df* $master]
        if {$first_instance < 0} {
            set first_instance [llength $body]
        }
    }
    if {$flop} {
        foreach {whole pin net} [regexp -all -inline {\.(Q|Q_N)\((\\\S+ |[^()\s]+)\)} $line] {
            set delayed "scan_delayed_[llength $assigns]"
            lappend declarations " wire $delayed;"
            lappend assigns " assign #0.1 $net = $delayed;"
            set line [string map [list $whole ".$pin\($delayed\)"] $line]
        }
    }
    if {[string trim $line] eq "endmodule"} {
        lappend body {*}$assigns
    }
    lappend body $line
}
if {$first_instance < 0 || [llength $assigns] < $scan_flops} {
    puts "SCAN SHIFT FAIL: [llength $assigns] flop outputs found for $scan_flops scan flops in $scan_dir/szeged_rect.v"
    exit 1
}
set sink [open $scan_dir/szeged_rect_sim.v w]
puts $sink "`timescale 1ns/10ps"
puts $sink [join [concat [lrange $body 0 [expr {$first_instance - 1}]] $declarations [lrange $body $first_instance end]] "\n"]
close $sink
puts "[llength $assigns] flop outputs delayed in $scan_dir/szeged_rect_sim.v"

# BENCH SETTINGS
set sink [open $scan_dir/scan_chains.svh w]
puts $sink "// Written by scripts/scan_shift.tcl from $scan_db."
puts $sink "localparam string SCAN_DATABASE = \"$scan_db\";"
puts $sink "localparam int SCAN_FLOPS = $scan_flops;"
puts $sink ""
puts $sink "function automatic int walk_length(int chain);"
puts $sink "  case (chain)"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    puts $sink "    $chain: return [lindex $walk_lengths $chain];"
}
puts $sink "    default: return -1;"
puts $sink "  endcase"
puts $sink "endfunction"
close $sink
exit 0
