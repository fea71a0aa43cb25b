source tests/cases/handoff_copy.tcl

# s_axis_tvalid moved to the middle of the north edge
set text [read_text $source/szeged_rect.lef]
regexp {SIZE (\S+) BY (\S+) ;} $text -> width height
set x [expr {$width / 2}]
set moved [format "%.3f %.3f %.3f %.3f ;" [expr {$x - 0.1}] [expr {$height - 0.72}] [expr {$x + 0.1}] $height]
if {![regsub {(\n  PIN s_axis_tvalid\n.*?RECT )[^;]*;} $text "\\1$moved" text]} {
    error "no shape of s_axis_tvalid in $source/szeged_rect.lef"
}
write_case_file $target szeged_rect.lef $text
write_manifest $source $target
