source flow/common.tcl
read_db $results_dir/2_1_floorplan.odb

# Die widened by one site, core unchanged
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 480}] [$die yMax]]

write_db $results_dir/die_resized.odb
