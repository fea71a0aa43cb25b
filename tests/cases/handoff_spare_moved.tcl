source tests/cases/handoff_copy.tcl

# The first NAND2 spare of the list one site (0.48 um) further east
set text [read_text $source/szeged_rect_spares.tsv]
if {![regexp -line -indices {^spare_\w+_nand2\t[^\t]+\t[^\t]+\t[^\t]+\t([0-9.]+)\t} $text -> range]} {
    error "no NAND2 spare in $source/szeged_rect_spares.tsv"
}
set x [string range $text {*}$range]
set text [string replace $text {*}$range [format %.3f [expr {$x + 0.48}]]]
write_case_file $target szeged_rect_spares.tsv $text
write_manifest $source $target
