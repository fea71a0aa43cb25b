
# VIEW
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {![info exists ::env(LAYOUT_ROUTING)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
}

# Three microns a pixel keeps the picture near 1000 pixels wide.
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 3}]
save_image -resolution $resolution $::env(LAYOUT_PNG)
