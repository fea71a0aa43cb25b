# PATHS
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set results_dir build/flow/results/ihp-sg13g2/szeged_rect/$variant
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set sdc_file constraints/szeged_rect.func.sdc
file mkdir $results_dir

# FLOORPLAN
set core_utilization 0.54
set core_aspect 1.6
set core_margin_x 10.08                  ;# 21 sites
set core_margin_y 11.34                  ;# 3 rows
set macro_halo 20.0
set band_macros {
    u_band_left_even  north-west R0
    u_band_left_odd   north-east R0
    u_band_right_even south-west MX
    u_band_right_odd  south-east MX
}
set mesh_macro {u_mesh north R0}
set west_pins {clk rst_n s_axis_* scan_*}
set east_pins {m_axis_* status_error}
set signal_layers {Metal2 Metal5}
set pin_layers {Metal3 Metal2}           ;# horizontal, vertical

# POWER GRID
set supply_layer TopMetal1

# PLACEMENT
set place_density 0.50
# About 70% of a tile is the most that routes on Metal2 to Metal5. Setup repair already runs in the
# placement stage, and the clock tree and hold repair add about 7% of cell area after it, so a placed
# tile is held to 0.70 / 1.07 = 0.65.
set density_tile 100.0
set density_limit 0.65
set scan_chain_count 8

# DATABASE LOADING
proc read_libraries {} {
    global platform_dir sram_dir sram_masters
    define_corners slow fast
    foreach corner {slow fast} suffix {slow_1p08V_125C fast_1p32V_m55C} cell_suffix {slow_1p08V_125C fast_1p32V_m40C} {
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $sram_dir/lib/${master}_$suffix.lib
        }
    }
}

# A warning while reading the SDC means an object that matches nothing, so it stops the stage.
proc read_constraints {} {
    global sdc_file platform_dir
    utl::teeStringBegin
    read_sdc $sdc_file
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[?(WARNING|ERROR).*$} $messages line]} {
        utl::error FLW 1 "SDC $sdc_file: $line"
    }
    source $platform_dir/setRC.tcl
}

# Repair runs with the test controls free, so that the scan enable gets its buffer tree and shift
# paths are repaired as well. Reports put the functional mode back first.
proc free_test_controls {} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
}

proc functional_mode {} {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

proc load_stage {name} {
    global results_dir
    read_libraries
    read_db $results_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
}

proc require_clean_setup {} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        utl::error FLW 2 "check_setup is not clean"
    }
}
