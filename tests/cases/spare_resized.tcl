source flow/common.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# spare_x09y06_nand2 resized from nand2_1 to nand2_2, in place, its dont_touch mark lifted and put back
set inst [$block findInst spare_x09y06_nand2]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_nand2_1"} {
    utl::error FLW 92 "No spare_x09y06_nand2 of sg13g2_nand2_1 in $::env(SPARE_DB)"
}
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
$inst setDoNotTouch 1
puts "Resized spare_x09y06_nand2 to [[$inst getMaster] getName]"

write_db $::env(SPARE_BAD_DB)
