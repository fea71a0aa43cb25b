read_db $::env(LAYOUT_DB)
gui::show "source scripts/clock_view.tcl" false
