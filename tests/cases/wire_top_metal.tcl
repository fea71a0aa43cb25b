source flow/common.tcl
read_db $results_dir/6_final.odb

# a signal wire on TopMetal1, above the signal layers
set block [ord::get_db_block]
set net [odb::dbNet_create $block wire_top_metal_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint 1000000 900000
$encoder addPoint 1020000 900000
$encoder end

write_db $results_dir/wire_top_metal.odb
