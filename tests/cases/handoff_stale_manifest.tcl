source tests/cases/handoff_copy.tcl

# The typical functional SDC written again with another output load, after MANIFEST
set text [read_text $source/szeged_rect.func.typ.sdc]
if {![regsub {set_load 0.05 } $text {set_load 0.06 } text]} {
    error "no output load in $source/szeged_rect.func.typ.sdc"
}
write_case_file $target szeged_rect.func.typ.sdc $text
