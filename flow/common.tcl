# PATHS
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set results_dir build/flow/results/ihp-sg13g2/szeged_rect/$variant
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set sdc_file constraints/szeged_rect.func.sdc
file mkdir $results_dir

# FLOORPLAN
# The outline is fixed at RTL freeze. The core is 5948 sites by 473 rows, with 21 sites and 3 rows of
# margin to the die on each side.
set die_area {0 0 2875.20 1810.62}
set core_area {10.08 11.34 2865.12 1799.28}
set core_utilization 0.54                ;# target of the floorplan check
set core_aspect 1.6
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

# SPARE CELLS
# The core is cut into 16 x 10 tiles of about 178 um. A tile whose free area outside the macro halos
# holds at least 5% cell area after global placement gets one spare group at its centre. A group is
# laid out in three rows, and its inputs are tied low through tie cells of at most 8 loads each.
set spare_tiles {16 10}
set spare_fill 0.05
set spare_group {
    {flop_a sg13g2_sdfrbpq_1 flop_b sg13g2_sdfrbpq_1}
    {mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4 delay_a sg13g2_dlygate4sd1_1
        delay_b sg13g2_dlygate4sd1_1 inv_a sg13g2_inv_1 inv_b sg13g2_inv_1}
    {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 aoi21 sg13g2_a21oi_1
        oai21 sg13g2_o21ai_1 diode_a sg13g2_antennanp diode_b sg13g2_antennanp}
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_budget 0.03                    ;# of placed cells and of cell area, ties included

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

# EXTRACTION
# OpenRCX needs a process corner defined first, and its result reaches the timer only through a SPEF
# read back in. Timing otherwise runs silently on pin capacitance alone, so the count of unannotated
# drivers is checked. The kit's rules are nominal, so each corner reads a copy whose capacitance unit
# is scaled, by 1.12 for maximum RC at the slow corner and by 0.88 for minimum RC at the fast one.
set rc_scale {slow 1.12 fast 0.88}

proc extract_layout {spef {scales ""}} {
    global platform_dir rc_scale
    if {$scales eq ""} {
        set scales $rc_scale
    }
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner_defined 1
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    dict for {corner scale} $scales {
        set scaled [file rootname $spef]_[expr {$corner eq "" ? "view" : $corner}].spef
        exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $spef > $scaled
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF$" $scaled}]} {
            utl::error FLW 34 "No capacitance unit line to scale in $spef"
        }
        if {$corner eq ""} {
            read_spef $scaled
        } else {
            read_spef -corner $corner $scaled
        }
    }

    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
        utl::error FLW 30 "No parasitic annotation report"
    }

    # A driver whose extracted network misses one of its pins times that pin on its pin capacitance
    # alone. Run 8 met this where a new buffer and its net had the same name, which the SPEF name map
    # cannot tell apart.
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        utl::error FLW 35 "No partial annotation count in the parasitic annotation report"
    }
    if {$partial > 0} {
        utl::error FLW 36 "$partial drivers are partially annotated"
    }

    # A driver whose net has no load, such as a spare output, has nothing to annotate.
    set loaded 0
    set listed 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found*" $name] || [string match "*unannotated*" $name]} {
            continue
        }
        if {[llength [get_pins -quiet $name]] != 1} {
            utl::error FLW 32 "Unparsed line in the annotation report: $line"
        }
        incr listed
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr loaded
        }
    }
    if {$listed != $missing} {
        utl::error FLW 33 "The annotation report lists $listed of $missing unannotated drivers"
    }
    utl::report "Extraction: $missing drivers without parasitics, $loaded of them with loads"
    if {$loaded > 0} {
        utl::error FLW 31 "$loaded loaded drivers have no extracted parasitics"
    }
}

# ROUTING RESOURCES
# Metal2 holds back most of its tracks for pin access, which keeps detailed routing short on this kit.
proc routing_resources {} {
    global signal_layers
    set_routing_layers -signal [join $signal_layers -]
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

proc require_clean_setup {} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        utl::error FLW 2 "check_setup is not clean"
    }
}
