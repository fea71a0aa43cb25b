read_db $::env(LAYOUT_DB)
gui::show "source scripts/spare_view.tcl" false
