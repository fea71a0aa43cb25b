source flow/common.tcl
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set mode_sdc constraints/szeged_rect.$mode.sdc
set handoff_sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff_dir/szeged_rect.$mode.$corner.sdc"}]
set slack_file build/handoff_work/port_slack.$mode.$corner.txt

# ONE CORNER
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $results_dir/6_final.odb
read_spef $results_dir/szeged_rect_$corner.spef

proc port_slacks {} {
    set lines {}
    foreach port [concat [all_inputs] [all_outputs]] {
        lappend lines [format "%s %s %s" [get_full_name $port] [get_property $port slack_max] \
            [get_property $port slack_min]]
    }
    return [lsort $lines]
}

if {$step eq "write"} {
    read_sdc $mode_sdc
    set chosen [array names ::clock_arrival::chosen clk,*]
    if {[llength $chosen] != 1} {
        utl::error FLW 60 "$mode_sdc chose [llength $chosen] reference registers for clk, expected one"
    }
    set reference [lindex [split [lindex $chosen 0] ,] 1]

    # The mean is measured first, since it brings the arrivals up to date.
    set mean [mean_clock_arrival clk]
    set vertex [lindex [$::clock_arrival::chosen([lindex $chosen 0]) vertices] 0]
    set late [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]
    set early [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]
    if {$late eq "" || $early eq ""} {
        utl::error FLW 61 "No clock arrival at the reference register $reference"
    }
    set late [expr {$late * 1e9}]
    set early [expr {$early * 1e9}]

    # PORT DELAYS AS NUMBERS
    # OpenSTA takes a reference pin's late arrival for -max delays and its early one for -min, at inputs
    # and outputs alike, so each budget becomes a number added to or taken from that arrival.
    set stream [open $mode_sdc]
    set text [read $stream]
    close $stream
    set header [join [list \
        "# Port budgets count from the mean arrival of clk at the block's registers, [format %.4f $mean] ns at the" \
        "# $corner corner of the routed block. The register nearest the mean sees clk at [format %.4f $early] ns early" \
        "# and [format %.4f $late] ns late with the derates, and each budget below is counted from that arrival." \
        "# Reference register: $reference" \
        ""] "\n"]
    set replacements [list \
        "source /opt/signoff/sdc.tcl\nset outside \[at_mean_arrival clk\]\n" $header \
        "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n    set_propagated_clock \[all_clocks\]\n}\n" \
            "set_propagated_clock \[all_clocks\]\n" \
        "# Timing views for integration leave the driver out, because the parent times its own cells and a\n# driver here would be counted into every arc of the view.\nif {!\[info exists ::timing_view\] || !\$::timing_view} {\n    set_driving_cell -lib_cell sg13g2_buf_2 -pin X \[all_inputs\]\n}\n" \
            "set_driving_cell -lib_cell sg13g2_buf_2 -pin X \[all_inputs\]\n"]
    foreach {from to} $replacements required {1 1 0} {
        set found [expr {([string length $text] - [string length [string map [list $from ""] $text]]) / [string length $from]}]
        if {$found > 1 || ($required && $found == 0)} {
            utl::error FLW 62 "$mode_sdc holds [string trim [lindex [split $from \n] 0]] $found times"
        }
        set text [string map [list $from $to] $text]
    }
    set lines {}
    foreach line [split [string trimright $text "\n"] "\n"] {
        if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$outside -(max|min) ([-0-9.]+) (.+)$} $line \
                -> command side budget objects]} {
            set arrival [expr {$side eq "max" ? $late : $early}]
            set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
            set line [format "%s -clock clk -%s %.4f %s" $command $side $value $objects]
        }
        if {[regexp {outside|::|info exists|source |at_mean_arrival} $line]} {
            utl::error FLW 63 "Line left unresolved in the hand-off SDC: $line"
        }
        lappend lines $line
    }
    file mkdir [file dirname $slack_file]
    set stream [open $handoff_sdc w]
    puts $stream [join $lines "\n"]
    close $stream

    set stream [open $slack_file w]
    puts $stream [join [port_slacks] "\n"]
    close $stream
    utl::report "Wrote $handoff_sdc, mean arrival [format %.4f $mean] ns"
} else {
    # STAND-ALONE CHECK
    # The hand-off SDC, read with nothing else, must give every port the slack of the mode SDC.
    read_sdc $handoff_sdc
    set stream [open $slack_file]
    set expected [split [string trim [read $stream]] "\n"]
    close $stream
    set measured [port_slacks]
    if {[llength $expected] != [llength $measured] || [llength $measured] < 70} {
        utl::error FLW 64 "Port count differs: [llength $expected] with the mode SDC, [llength $measured] stand-alone"
    }
    set worst 0.0
    foreach want $expected have $measured {
        lassign $want port want_max want_min
        lassign $have have_port have_max have_min
        if {$port ne $have_port} {
            utl::error FLW 65 "Port lists differ at $port and $have_port"
        }
        foreach a [list $want_max $want_min] b [list $have_max $have_min] {
            if {$a eq "INF" || $b eq "INF"} {
                if {$a ne $b} {
                    utl::error FLW 66 "$port: slack $a with the mode SDC, $b stand-alone"
                }
                continue
            }
            set worst [expr {max($worst, abs($a - $b))}]
        }
    }
    utl::report "Stand-alone SDC $handoff_sdc: worst port slack difference [format %.5f $worst] ns"
    if {$worst > 0.0002} {
        utl::error FLW 67 "Stand-alone SDC differs from $mode_sdc by [format %.5f $worst] ns at a port"
    }
}
