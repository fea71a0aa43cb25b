source flow/common.tcl
load_stage 2_2_scan_replace

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 stripes double as the block's supply pins, and TopMetal2 stays free for the SoC.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer $supply_layer -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers [list Metal1 $supply_layer]

# MACRO GRID
# The SRAM supplies are upright Metal4 straps, so Metal5 crosses them and climbs to the core stripes.
# A 40 um pitch puts a VDD stripe inside the 38.8 um periphery strip, the only place VDD! reaches.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $supply_layer]

pdngen

# SUPPLY CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    utl::error FLW 4 "$floating supply pins have no net"
}

save_stage 2_3_pdn
