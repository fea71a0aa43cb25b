# VIEW
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# CLOCK NETS
# Highlight groups by branch: 0 the free-running tree, 1 the line gate's branch, 2 the slot gates'
# branches below it, 3 the other gates' branches. Cells of the tree and the gates are highlighted with
# their nets.
set block [ord::get_db_block]
set groups {}
proc walk {net group} {
    global groups
    if {[dict exists $groups [$net getName]]} return
    dict set groups [$net getName] $group
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set next $group
        if {$master eq "sg13g2_slgcp_1"} {
            if {[string match *g_slot* [$inst getName]]} {
                set next 2
            } elseif {[$inst getName] eq "u_gate_line.u_cell"} {
                set next 1
            } else {
                set next 3
            }
        } elseif {![regexp {^sg13g2_(buf|inv)_} $master]} {
            continue
        }
        gui::highlight_inst [$inst getName] $next
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                walk [$output getNet] $next
            }
        }
    }
}
walk [[$block findBTerm clk] getNet] 0
set counts {0 0 1 0 2 0 3 0}
dict for {name group} $groups {
    gui::highlight_net $name $group
    dict incr counts $group
}
puts "clock nets by group: $counts"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$die xMax] / 5.0 / $dbu}]
foreach text {free-running "line gate" "slot gates" "other gates"} color {green yellow cyan magenta} {
    gui::add_label $x [expr {[$die yMin] / double($dbu) + 60}] $text center $color 16
    set x [expr {$x + [$die xMax] / 5.0 / $dbu}]
}

set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 3}]
save_image -resolution $resolution $::env(LAYOUT_PNG)
exit
