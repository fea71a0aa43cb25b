source tests/cases/handoff_copy.tcl

# A statement that the abstract never holds, after CLASS BLOCK
set text [read_text $source/szeged_rect.lef]
if {![regsub {\n  CLASS BLOCK ;\n} $text "\n  CLASS BLOCK ;\n  PROPERTY heightInRows 473 ;\n" text]} {
    error "no CLASS BLOCK in $source/szeged_rect.lef"
}
write_case_file $target szeged_rect.lef $text
write_manifest $source $target
