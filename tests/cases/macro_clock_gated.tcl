source flow/common.tcl
read_db $::env(MACRO_CLOCK_DB)
set block [ord::get_db_block]

# The mesh macro's clock buffer moved behind the line gate
set macro [lindex [lmap inst [$block getInsts] {expr {[string match u_mesh.* [$inst getName]] && [[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
set driver [[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst]
set gated_net [[[$block findInst u_gate_line.u_cell] findITerm GCLK] getNet]
set input [$driver findITerm A]
$input disconnect
$input connect $gated_net
puts "Moved [$driver getName] onto [$gated_net getName]"

write_db $::env(MACRO_CLOCK_BAD_DB)
