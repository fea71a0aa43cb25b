read_db $::env(LAYOUT_DB)
gui::show "source scripts/layout_view.tcl" false
