source flow/common.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Spare group x08y05, in the middle of the block, removed with its tie nets. The dont_touch marks that
# guard them are lifted first.
set cells {}
set nets {}
foreach inst [$block getInsts] {
    if {[string match spare_x08y05_* [$inst getName]]} {
        lappend cells $inst
    }
}
foreach net [$block getNets] {
    if {[string match spare_x08y05_low_* [$net getName]]} {
        lappend nets $net
    }
}
if {[llength $cells] == 0} {
    utl::error FLW 90 "No spare group x08y05 in $::env(SPARE_DB)"
}
foreach inst $cells {
    $inst setDoNotTouch 0
}
foreach net $nets {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}
foreach inst $cells {
    odb::dbInst_destroy $inst
}
puts "Removed [llength $cells] cells and [llength $nets] tie nets of spare group x08y05"

write_db $::env(SPARE_BAD_DB)
