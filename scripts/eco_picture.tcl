read_db $::env(LAYOUT_DB)
gui::show "source scripts/eco_view.tcl" false
