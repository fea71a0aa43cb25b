source tests/cases/handoff_copy.tcl

# The rising setup value of s_axis_tdata[0] made 0.2 ns larger in the slow model
set text [read_text $source/szeged_rect_slow.lib]
set pattern {pin\("s_axis_tdata\[0\]"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)}
if {![regexp -indices $pattern $text -> range]} {
    error "no rising setup value of s_axis_tdata\[0\] in $source/szeged_rect_slow.lib"
}
set value [string range $text {*}$range]
set text [string replace $text {*}$range [format %.5f [expr {$value + 0.2}]]]
write_case_file $target szeged_rect_slow.lib $text
write_manifest $source $target
