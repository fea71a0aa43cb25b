source flow/common.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Input B of spare_x07y04_nand2 taken off its tie net and left floating. The marks that guard the cell
# and the net are lifted for the change and put back.
set inst [$block findInst spare_x07y04_nand2]
if {$inst eq "NULL"} {
    utl::error FLW 91 "No spare_x07y04_nand2 in $::env(SPARE_DB)"
}
set pin [$inst findITerm B]
set net [$pin getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "Disconnected spare_x07y04_nand2/B from [$net getName]"

write_db $::env(SPARE_BAD_DB)
