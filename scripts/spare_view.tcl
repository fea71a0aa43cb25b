# VIEW
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# SPARE GROUPS
# Highlight groups: 0 the spare logic, delay cells and diodes, 1 the spare flops, 2 the tie cells.
set block [ord::get_db_block]
set counts {0 0 1 0 2 0}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set group [expr {[$inst findITerm SCD] ne "NULL" ? 1 : ([string match sg13g2_tie* $master] ? 2 : 0)}]
    gui::highlight_inst [$inst getName] $group
    dict incr counts $group
}
puts "spare cells by group: $counts"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$die xMax] / 4.0 / $dbu}]
foreach text {"spare logic" "spare flops" "tie cells"} color {green yellow cyan} {
    gui::add_label $x [expr {[$die yMin] / double($dbu) + 60}] $text center $color 16
    set x [expr {$x + [$die xMax] / 4.0 / $dbu}]
}

set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 3}]
save_image -resolution $resolution $::env(LAYOUT_PNG)
exit
