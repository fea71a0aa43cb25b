source tests/cases/handoff_copy.tcl

# The first cell instance of the netlist renamed
set text [read_text $source/szeged_rect.v]
if {![regsub -line {^( sg13g2_\S+ )(\S+)( \()} $text {\1\2_renamed\3} text]} {
    error "no cell instance in $source/szeged_rect.v"
}
write_case_file $target szeged_rect.v $text
write_manifest $source $target
