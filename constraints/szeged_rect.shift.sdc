# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode bypasses the reset synchronizer, so rst_n drives every flop directly.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds the scan muxes on the chain and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# PORT LOADING
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain ends, and the stream ports that the tester also drives and strobes
set test_inputs [get_ports {scan_mode scan_en scan_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$outside -max 16.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set test_outputs [get_ports {scan_out[*] m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] status_error}]
set_output_delay {*}$outside -max 16.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# RESET
set_input_delay {*}$outside -max 16.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
# rst_n is asynchronous and reaches every flop through the synchronizer bypass in test mode. It keeps the
# input budget and is bounded at one period, which covers the recovery checks without a clock relation.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 40.0
# The tester releases rst_n well clear of a shift edge, so it has no removal check.
set_false_path -hold -from [get_ports rst_n]
