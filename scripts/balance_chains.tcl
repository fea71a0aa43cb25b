source flow/common.tcl
package require json

# DATABASE AND CORNER
set chains_db [expr {[info exists ::env(CHAINS_DB)] ? $::env(CHAINS_DB) : "$results_dir/6_final.odb"}]
set corner [expr {[info exists ::env(CHAINS_CORNER)] ? $::env(CHAINS_CORNER) : "slow"}]
set spef_file [expr {[info exists ::env(CHAINS_SPEF)] ? $::env(CHAINS_SPEF) : "$results_dir/szeged_rect_$corner.spef"}]
set signoff_dir build/signoff/szeged_rect
set power_file [expr {[info exists ::env(CHAINS_POWER)] ? $::env(CHAINS_POWER) : "$signoff_dir/power/instances.tsv"}]
set figures_file [expr {[info exists ::env(CHAINS_FIGURES)] ? $::env(CHAINS_FIGURES) : "$signoff_dir/report.json"}]
set report_dir [expr {[info exists ::env(CHAINS_REPORT_DIR)] ? $::env(CHAINS_REPORT_DIR) : "build/balance_chains"}]
file mkdir $report_dir
set report_file $report_dir/chains_$corner.rpt
file delete $report_file
set mean_bound 0.1                       ;# ns a corner, against the last release

proc fail {message} {
    global report_file
    set line "BALANCE CHAINS FAIL: $message"
    puts $line
    set report [open $report_file w]
    puts $report $line
    close $report
    exit 1
}

switch $corner {
    slow {
        set cell_suffix slow_1p08V_125C
        set sram_suffix slow_1p08V_125C
    }
    typ {
        set cell_suffix typ_1p20V_25C
        set sram_suffix typ_1p20V_25C
    }
    fast {
        set cell_suffix fast_1p32V_m40C
        set sram_suffix fast_1p32V_m55C
    }
    default {
        fail "CHAINS_CORNER must be slow, typ or fast, not $corner"
    }
}
foreach path [list $chains_db $spef_file $power_file $figures_file] {
    if {![file isfile $path] || ![file readable $path]} {
        fail "cannot read $path"
    }
}

# SIGN-OFF FIGURES
set source [open $figures_file]
set text [read $source]
close $source
if {[catch {json::json2dict $text} figures_json]} {
    fail "$figures_file is not JSON"
}
foreach key {power_mw clock_power_mw} {
    if {![dict exists $figures_json figures $key]
            || ![string is double -strict [dict get $figures_json figures $key]]} {
        fail "$figures_file has no figure $key"
    }
    set figure($key) [dict get $figures_json figures $key]
}

# TIMING
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $chains_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
read_spef $spef_file

utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report for $spef_file"
}

# A driver whose net has no load, such as a spare cell's open output, has nothing to annotate.
set loaded 0
set listed 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found*" $name] || [string match "*unannotated*" $name]} {
        continue
    }
    if {[llength [get_pins -quiet $name]] != 1} {
        fail "unparsed line in the annotation report: $line"
    }
    incr listed
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr loaded
    }
}
if {$listed != $missing} {
    fail "the annotation report lists $listed of $missing unannotated drivers"
}
if {$loaded + $partial > 0} {
    fail "$spef_file leaves $loaded loaded drivers unannotated and $partial partially annotated"
}

# CELL CLASSES
set repeaters {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $repeaters $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set repeaters $name [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
    }
}
set clock_gates {}
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
    dict set clock_gates [[sta::sta_to_db_inst $gate] getName] $gate
}
set sta_cells {}
foreach cell [get_cells *] {
    dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc db_arrival {iterm} {
    global sta_cells
    set cell [dict get $sta_cells [[$iterm getInst] getName]]
    return [arrival [get_pins -of_objects $cell -filter "lib_pin_name == [[$iterm getMTerm] getName]"]]
}

proc input_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# CHAINS
# A chain is a run of clock_delay_* buffers, each driving only the next, that ends at the clock pin of a
# clock gate.
set chain_buffers {}
foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
        dict set chain_buffers [$inst getName] $inst
    }
}
if {![dict size $chain_buffers]} {
    fail "no clock_delay_* buffer in $chains_db"
}

set chain_of {}
dict for {name inst} $chain_buffers {
    set master [[$inst getMaster] getName]
    if {![dict get $repeaters $master] || [[lindex [get_lib_cells */$master] 0] is_inverter]} {
        fail "chain cell $name is $master, not a buffer"
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        fail "chain buffer $name is not connected on A and X"
    }
    if {[llength [input_sinks [$output getNet]]] != 1} {
        fail "chain buffer $name drives [llength [input_sinks [$output getNet]]] pins, not one"
    }
}

set chains {}
dict for {name inst} $chain_buffers {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $chain_buffers [[$driver getInst] getName]]} {
        continue
    }
    set buffers {}
    set current $inst
    while {1} {
        if {[dict exists $chain_of [$current getName]]} {
            fail "chain buffer [$current getName] is met twice"
        }
        dict set chain_of [$current getName] [dict size $chains]
        lappend buffers $current
        set sink [lindex [input_sinks [[$current findITerm X] getNet]] 0]
        set sink_inst [$sink getInst]
        if {[dict exists $chain_buffers [$sink_inst getName]] && [[$sink getMTerm] getName] eq "A"} {
            set current $sink_inst
        } elseif {[dict exists $clock_gates [$sink_inst getName]] && [[$sink getMTerm] getName] eq "CLK"} {
            break
        } else {
            fail "chain from $name ends at [$sink_inst getName]/[[$sink getMTerm] getName], not at a clock gate"
        }
    }
    set gate [$sink_inst getName]
    set delay [expr {[db_arrival $sink] - [db_arrival [[lindex $buffers 0] findITerm A]]}]
    dict set chains [dict size $chains] [dict create gate $gate buffers $buffers \
        input [[lindex $buffers 0] findITerm A] clock_pin $sink delay $delay behind {} branches {}]
}
foreach name [dict keys $chain_buffers] {
    if {![dict exists $chain_of $name]} {
        fail "chain buffer $name belongs to no chain that ends at a clock gate"
    }
}

# POWER TABLE
set columns {instance cell internal_w switching_w leakage_w total_w}
set table [open $power_file]
if {[gets $table header] < 0 || [split $header \t] ne $columns} {
    fail "$power_file: header is not [join $columns { }]"
}
set power {}
set table_total 0.0
set line_number 1
while {[gets $table line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
        fail "$power_file line $line_number: [llength $fields] columns, expected [llength $columns]"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            fail "$power_file line $line_number: power not a number: $value"
        }
    }
    set table_total [expr {$table_total + $total}]
    if {[dict exists $chain_of $name]} {
        if {[dict exists $power $name]} {
            fail "$power_file line $line_number: $name listed twice"
        }
        dict set power $name [list $cell $internal $switching $leakage $total]
    }
}
close $table
set table_total [expr {$table_total * 1e3}]
if {abs($table_total - $figure(power_mw)) > 0.001 * $figure(power_mw)} {
    fail [format "%s sums to %.4f mW, the sign-off figure is %.4f mW" $power_file $table_total $figure(power_mw)]
}
foreach name [lsort [dict keys $chain_of]] {
    if {![dict exists $power $name]} {
        fail "chain buffer $name not in the power table $power_file"
    }
    set master [[[dict get $chain_buffers $name] getMaster] getName]
    if {[lindex [dict get $power $name] 0] ne $master} {
        fail "chain buffer $name is [lindex [dict get $power $name] 0] in the power table and $master in the database"
    }
}

# TREE TRACE
# Each clock net is traced up to the port. The result is its branch (the nearest clock gate above it, or
# ungated) and the chains passed on the way, through gates as well.
set traced {}

proc trace_net {net} {
    global traced repeaters clock_gates chain_of
    set name [$net getName]
    if {[dict exists $traced $name]} {
        return [dict get $traced $name]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            if {[$bterm getName] ne "clk"} {
                fail "clock net $name is driven by port [$bterm getName]"
            }
            dict set traced $name {ungated {}}
            return {ungated {}}
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        fail "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set inst_name [$inst getName]
    if {[dict exists $clock_gates $inst_name]} {
        set input [[$inst findITerm CLK] getNet]
        if {$input eq "NULL"} {
            fail "clock gate $inst_name has no clock input"
        }
        set result [list $inst_name [lindex [trace_net $input] 1]]
    } elseif {[dict get $repeaters [[$inst getMaster] getName]]} {
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            fail "clock repeater $inst_name has no input net"
        }
        set result [trace_net $input]
        if {[dict exists $chain_of $inst_name] && [dict get $chain_of $inst_name] ni [lindex $result 1]} {
            set result [list [lindex $result 0] [concat [lindex $result 1] [dict get $chain_of $inst_name]]]
        }
    } else {
        fail "clock net $name is driven by $inst_name ([[$inst getMaster] getName]), neither repeater nor gate"
    }
    dict set traced $name $result
    return $result
}

# REGISTERS
set registers {}
set free_running {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[$iterm getNet] eq "NULL" || ![llength [get_property $pin clocks]]} {
        fail "clock pin [get_full_name $pin] has no clock"
    }
    lassign [trace_net [$iterm getNet]] branch passed
    if {$branch eq "ungated"} {
        lappend free_running [$pin instance]
    }
    if {![[$inst getMaster] isBlock]} {
        dict set registers [$inst getName] [list [arrival $pin] $branch $passed [$pin instance]]
    } elseif {[llength $passed]} {
        fail "macro [$inst getName] is behind chain [lindex $passed 0]"
    }
}
if {![dict size $registers]} {
    fail "no register clock pin in $chains_db"
}

set count [dict size $registers]
set sum 0.0
set added_sum 0.0
set ungated_sum 0.0
set ungated_count 0
dict for {name entry} $registers {
    lassign $entry value branch passed
    set sum [expr {$sum + $value}]
    foreach index $passed {
        set added_sum [expr {$added_sum + [dict get $chains $index delay]}]
        dict with chains $index {
            lappend behind $name
            dict lappend branches $branch $value
        }
    }
    if {$branch eq "ungated"} {
        set ungated_sum [expr {$ungated_sum + $value}]
        incr ungated_count
    }
}
foreach index [dict keys $chains] {
    if {![llength [dict get $chains $index behind]]} {
        fail "no register behind the chain of [dict get $chains $index gate]"
    }
}
set mean [expr {$sum / $count}]
set share [expr {$added_sum / $count}]
if {!$ungated_count} {
    fail "no ungated register"
}
set ungated_mean [expr {$ungated_sum / $ungated_count}]

# TREE BY LEVEL
# Level 1 is a cell on the port net, and a gate takes a level like a buffer, as in the clock report.
set by_level {}
set chain_levels {}
set reached {}
set depth_without 0
set walk [list [list [[$block findBTerm clk] getNet] 0 0]]
while {[llength $walk]} {
    set walk [lassign $walk entry]
    lassign $entry net depth above
    foreach iterm [input_sinks $net] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set is_gate [dict exists $clock_gates $name]
        if {!$is_gate && ![dict get $repeaters [[$inst getMaster] getName]]} continue
        if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[dict exists $reached $name]} {
            fail "clock cell $name is reached twice from port clk"
        }
        dict set reached $name 1
        set level [expr {$depth + 1}]
        set is_chain [dict exists $chain_of $name]
        if {![dict exists $by_level $level]} {
            dict set by_level $level {cells 0 chain 0 below 0}
        }
        dict with by_level $level {
            incr cells
            if {$is_chain} {
                incr chain
            } elseif {$above} {
                incr below
            }
        }
        if {$is_chain} {
            dict lappend chain_levels [dict get $chain_of $name] $level
        } else {
            set depth_without [expr {max($depth_without, $level - $above)}]
        }
        set output "NULL"
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} {
                set output [$candidate getNet]
            }
        }
        if {$output ne "NULL"} {
            lappend walk [list $output $level [expr {$above + $is_chain}]]
        }
    }
}
foreach name [dict keys $chain_of] {
    if {![dict exists $reached $name]} {
        fail "chain buffer $name is not reached from port clk"
    }
}

# Database names of gates escape their brackets.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc level_span {levels} {
    set levels [lsort -integer $levels]
    set first [lindex $levels 0]
    set last [lindex $levels end]
    if {$last - $first + 1 == [llength $levels]} {
        return [expr {$first == $last ? $first : "$first-$last"}]
    }
    return [join $levels ,]
}

# SUMMARIES
proc summary {values} {
    return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc worst_slack {kind from to} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $kind -from $from -to $to -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_text {slack {shift 0.0}} {
    if {$slack eq "" || abs($slack) > 1e20} {
        return none
    }
    return [format %.3f [expr {$slack + $shift}]]
}

set order [lsort -command {apply {{a b} {
    global chains
    string compare [dict get $chains $a gate] [dict get $chains $b gate]
}}} [dict keys $chains]]

# REPORT
set lines {}
lappend lines "Balancing chains of $chains_db"
lappend lines "corner $corner, SPEF $spef_file"
lappend lines "power of $power_file, figures of $figures_file"
lappend lines "arrival = mean of early and late arrival of the rising edge, in ns"
lappend lines "delay = arrival at the gate's clock pin less arrival at the input of the chain's first buffer"
lappend lines ""

lappend lines [format "%-42s %7s %6s %6s %6s %6s %9s %6s %6s %8s %8s" chain buffers levels input CLK delay registers \
    share mean "vs free" without]
set buffer_total 0
foreach index $order {
    dict with chains $index {
        lassign [summary [lmap name $behind {lindex [dict get $registers $name] 0}]] behind_count behind_mean
        set masters [lsort -unique [lmap inst $buffers {[$inst getMaster] getName}]]
        set label "[llength $buffers] [string map {sg13g2_ {}} [join $masters /]]"
        lappend lines [format "%-42s %7s %6s %6.3f %6.3f %6.3f %9d %6.3f %6.3f %+8.3f %+8.3f" [plain $gate] \
            $label [level_span [dict get $chain_levels $index]] [db_arrival $input] [db_arrival $clock_pin] $delay \
            $behind_count [expr {$behind_count * $delay / $count}] $behind_mean [expr {$behind_mean - $ungated_mean}] \
            [expr {$behind_mean - $delay - $ungated_mean}]]
        incr buffer_total [llength $buffers]
    }
}
lappend lines [format "%d chains of %d buffers in all" [dict size $chains] $buffer_total]
set on_gated {}
foreach index $order {
    set branch [lindex [trace_net [[dict get $chains $index input] getNet]] 0]
    if {$branch ne "ungated"} {
        lappend on_gated "  [plain [dict get $chains $index gate]] hangs on the branch of [plain $branch]"
    }
}
set on_ungated [expr {[dict size $chains] - [llength $on_gated]}]
lappend lines [format "%d on the ungated branch, %d on a gated branch" $on_ungated [llength $on_gated]]
lappend lines {*}$on_gated
lappend lines [format "share = delay times the registers behind the chain over all %d registers" $count]
lappend lines [format "vs free = mean of the registers behind the chain less the mean of the %d ungated registers\
    (%.3f)" $ungated_count $ungated_mean]
lappend lines "without = the same with the chain's delay taken off"

# Chains with a single branch show it in their own row.
lappend lines ""
lappend lines [format "%-44s %9s %6s %6s %6s" "registers behind each chain, by branch" registers mean min max]
foreach index $order {
    dict with chains $index {
        lappend lines [format "%-44s %9d %6.3f %6.3f %6.3f" [plain $gate] \
            {*}[summary [lmap name $behind {lindex [dict get $registers $name] 0}]]]
        if {[dict size $branches] > 1} {
            foreach branch [lsort [dict keys $branches]] {
                lappend lines [format "  %-42s %9d %6.3f %6.3f %6.3f" [plain $branch] \
                    {*}[summary [dict get $branches $branch]]]
            }
        }
    }
}

lappend lines ""
set behind_count [llength [lsort -unique [concat {*}[lmap index $order {dict get $chains $index behind}]]]]
set within [expr {$share <= $mean_bound ? "within" : "over"}]
lappend lines [format "%-52s %9d" "registers" $count]
lappend lines [format "%-52s %9d" "registers behind a chain" $behind_count]
lappend lines [format "%-52s %9.3f" "mean insertion" $mean]
lappend lines [format "%-52s %9.3f" "mean delay the chains add, over all registers" $share]
lappend lines [format "%-52s %9.3f" "mean insertion without the chains" [expr {$mean - $share}]]
lappend lines [format "%-52s %+9.3f  %s the %.1f ns bound" "change of the mean without the chains" [expr {-$share}] \
    $within $mean_bound]

# Without a chain, the launch of paths out of its registers and the capture of paths into them move
# earlier by its delay. Slacks are moved by that delay alone, to first order.
set macro_count [expr {[llength $free_running] - $ungated_count}]
set outside [format "%d ungated registers and %d macros" $ungated_count $macro_count]
set paths {}
foreach index $order {
    dict with chains $index {
        set gated [lmap name $behind {lindex [dict get $registers $name] 3}]
        set enable_pin [get_pins -of_objects [dict get $clock_gates $gate] -filter "lib_pin_name == GATE"]
        dict set paths $index [list \
            [worst_slack min $gated $free_running] [worst_slack max $gated $free_running] \
            [worst_slack max $free_running $gated] [worst_slack min $free_running $gated] \
            [get_property $enable_pin slack_max]]
    }
}

lappend lines ""
lappend lines "worst slack of the paths from the registers behind each chain to the $outside"
lappend lines [format "%-42s %8s %8s %8s %8s" chain hold without setup without]
foreach index $order {
    lassign [dict get $paths $index] hold setup
    set delay [dict get $chains $index delay]
    lappend lines [format "%-42s %8s %8s %8s %8s" [plain [dict get $chains $index gate]] \
        [slack_text $hold] [slack_text $hold [expr {-$delay}]] [slack_text $setup] [slack_text $setup $delay]]
}

lappend lines ""
lappend lines "worst slack of the paths from the $outside to the registers behind each chain,"
lappend lines "and setup slack of the gate's enable"
lappend lines [format "%-42s %8s %8s %8s %8s %8s %8s" chain setup without hold without enable without]
foreach index $order {
    lassign [dict get $paths $index] - - setup hold enable
    set delay [dict get $chains $index delay]
    lappend lines [format "%-42s %8s %8s %8s %8s %8s %8s" [plain [dict get $chains $index gate]] \
        [slack_text $setup] [slack_text $setup [expr {-$delay}]] [slack_text $hold] [slack_text $hold $delay] \
        [slack_text $enable] [slack_text $enable [expr {-$delay}]]]
}

lappend lines ""
lappend lines "power of the chain buffers in the sign-off table, in uW (switching covers the nets they drive)"
lappend lines [format "%-42s %7s %9s %9s %9s %9s" chain buffers internal switching leakage total]
set sums {0.0 0.0 0.0 0.0}
foreach index $order {
    dict with chains $index {
        set chain_sums {0.0 0.0 0.0 0.0}
        foreach inst $buffers {
            set chain_sums [lmap sum $chain_sums value [lrange [dict get $power [$inst getName]] 1 end] {
                expr {$sum + $value * 1e6}
            }]
        }
        set sums [lmap sum $sums value $chain_sums {expr {$sum + $value}}]
        lappend lines [format "%-42s %7d %9.3f %9.3f %9.3f %9.3f" [plain $gate] [llength $buffers] {*}$chain_sums]
    }
}
lappend lines [format "%-42s %7d %9.3f %9.3f %9.3f %9.3f" total $buffer_total {*}$sums]
set chain_power [expr {[lindex $sums 3] / 1e3}]
lappend lines [format "chains %.3f mW of the clock network's %.3f mW (%.1f%%) and of %.3f mW in all (%.2f%%)" \
    $chain_power $figure(clock_power_mw) [expr {100 * $chain_power / $figure(clock_power_mw)}] $figure(power_mw) \
    [expr {100 * $chain_power / $figure(power_mw)}]]

lappend lines ""
lappend lines [format "%-5s %6s %6s %6s" level cells chain below]
foreach level [lsort -integer [dict keys $by_level]] {
    dict with by_level $level {
        lappend lines [format "%-5d %6d %6d %6d" $level $cells $chain $below]
    }
}
lappend lines "chain = chain buffers at the level, below = other cells with a chain above them"
set deepest [tcl::mathfunc::max {*}[dict keys $by_level]]
lappend lines [format "deepest level %d, %d without the chains" $deepest $depth_without]

lappend lines ""
lappend lines "BALANCE CHAINS PASS"
set report [open $report_file w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
