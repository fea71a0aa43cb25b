source flow/common.tcl
read_db $results_dir/6_final.odb

# One NAND gate that no stage of the flow would add
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_nand2_1]
set inst [odb::dbInst_create $block $master spare_nand]
$inst setLocation 1000000 1000000
$inst setPlacementStatus PLACED

write_db $results_dir/spare_cell.odb
