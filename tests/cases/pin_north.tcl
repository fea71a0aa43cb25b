source flow/common.tcl
read_db $results_dir/3_3_place_detail.odb

# s_axis_tvalid moved to the middle of the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [$box getDX]
set height [$box getDY]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer [expr {$x - $height / 2}] [expr {[$die yMax] - $width}] [expr {$x + $height / 2}] [$die yMax]

write_db $results_dir/pin_north.odb
