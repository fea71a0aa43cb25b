
# VIEW
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Rulers" visible true

# ECO CELLS
# The cells of the change are a few microns wide, so a label and a ruler from the die's north edge point
# at them in the whole-die picture, and a second picture shows their window with its wires.
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set min_x 1e12
set min_y 1e12
set max_x -1e12
set max_y -1e12
set count 0
foreach inst [$block getInsts] {
    if {![string match "${prefix}_*" [$inst getName]]} {
        continue
    }
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    set min_x [expr {min($min_x, [$box xMin])}]
    set min_y [expr {min($min_y, [$box yMin])}]
    set max_x [expr {max($max_x, [$box xMax])}]
    set max_y [expr {max($max_y, [$box yMax])}]
    incr count
}
if {$count == 0} {
    error "no instance named ${prefix}_* in $::env(LAYOUT_DB)"
}
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {($min_x + $max_x) / 2.0 / $dbu}]
set centre_y [expr {($min_y + $max_y) / 2.0 / $dbu}]
set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
gui::add_ruler $centre_x [expr {$top - 40}] $centre_x [expr {$centre_y + 15}] "" "" 0
gui::add_label $centre_x [expr {$top - 30}] "$count ECO cells" center yellow 28
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 3}]
save_image -resolution $resolution $::env(LAYOUT_PNG)

# The window shows cells only, with the wires of the new nets highlighted.
gui::clear_rulers
foreach net [$block getNets] {
    if {[string match "${prefix}_*" [$net getName]]} {
        gui::highlight_net [$net getName] 1
    }
}
set half 30.0
save_image -area [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] \
    [expr {$centre_y + $half}]] -resolution 0.06 $::env(LAYOUT_ZOOM_PNG)
