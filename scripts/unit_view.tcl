foreach {name group} $::highlights {
    gui::highlight_inst $name $group
}
source scripts/layout_view.tcl
