read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# UNITS
# Highlight group of each unit, by the first part of its instance names
set groups {
    u_band_left_even 0 u_band_left_odd 0 u_band_right_even 0 u_band_right_odd 0
    u_tap_left 1 u_tap_right 2
    u_bilinear_left0 3 u_bilinear_left1 3 u_bilinear_right0 3 u_bilinear_right1 3
    u_coord_left0 4 u_coord_left1 4 u_coord_right0 4 u_coord_right1 4
    u_mesh_fetch 5 u_mesh 5
    u_input 6 u_config 6 u_line 6 u_gate_line 6 u_gate_write 6 u_gate_config 6 u_gate_mesh 6 u_reset 6
    u_output 7
}

# Registers and macros carry their unit in their names. Gates, repair buffers and hold cells take the
# unit of the cells that they drive, found by passes backward from the registers. Clock tree cells and
# fill stay plain.
set unit {}
set open {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_antenna* $master]
            || [regexp {^(clkbuf|clkload|delaybuf)|_clock_buffer} $name]} {
        continue
    }
    set prefix [lindex [split $name .] 0]
    if {[string first . $name] > 0 && [dict exists $groups $prefix]} {
        dict set unit $inst [dict get $groups $prefix]
    } else {
        lappend open $inst
    }
}

proc sink_group {inst} {
    global unit
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[string match m_axis_* [$bterm getName]] || [$bterm getName] eq "status_error"} {
                return 7
            }
        }
        foreach sink [$net getITerms] {
            set other [$sink getInst]
            if {$other ne $inst && [dict exists $unit $other]} {
                return [dict get $unit $other]
            }
        }
    }
    return ""
}

set pass 0
while {[llength $open] > 0} {
    incr pass
    set still {}
    set found {}
    foreach inst $open {
        set group [sink_group $inst]
        if {$group eq ""} {
            lappend still $inst
        } else {
            lappend found $inst $group
        }
    }
    foreach {inst group} $found {
        dict set unit $inst $group
    }
    set open $still
    if {[llength $found] == 0} {
        break
    }
}
utl::report "Units: [dict size $unit] cells in $pass passes, [llength $open] left plain"

set ::highlights {}
dict for {inst group} $unit {
    lappend ::highlights [$inst getName] $group
}
gui::show "source scripts/unit_view.tcl" false
