# Register clock arrivals at each corner, and each macro against the registers of its own wrapper.
# The latencies come from the sign-off arrival procedure, so they are the ones the port budgets use.
proc report_register_arrivals {} {
    set latencies [::clock_arrival::latencies]
    dict for {clock pins} $latencies {
        set times {}
        set macro_times {}
        set wrapper_times {}
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set name [$inst getName]
            set is_macro [[$inst getMaster] isBlock]
            set wrapper [lindex [split $name .] 0]
            dict for {corner time} $corners {
                if {$is_macro} {
                    dict set macro_times $corner $name $time
                } else {
                    dict lappend times $corner $time
                    dict lappend wrapper_times $corner,$wrapper $time
                }
            }
        }
        dict for {corner values} $times {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            utl::report [format "Clock %s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f, spread %.3f" \
                $clock $corner [llength $values] [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {$mean * 1e9}] \
                [expr {($high - $low) * 1e9}]]
            if {![dict exists $macro_times $corner]} {
                continue
            }
            dict for {macro time} [dict get $macro_times $corner] {
                set wrapper [lindex [split $macro .] 0]
                set own [dict get $wrapper_times $corner,$wrapper]
                set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
                utl::report [format "  %-28s %.3f ns, its %d registers %.3f ns, offset %+.3f" $macro \
                    [expr {$time * 1e9}] [llength $own] [expr {$own_mean * 1e9}] [expr {($time - $own_mean) * 1e9}]]
            }
        }
    }
}

proc report_corner_timing {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        utl::report [format "Corner %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
}
