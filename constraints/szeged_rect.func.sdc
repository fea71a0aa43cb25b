# CLOCK
create_clock -name clk -period 11.76 [get_ports clk]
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
# Functional mode holds the scan muxes and the reset bypass on their mission inputs.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode never shifts, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT LOADING
# Timing views for integration leave the driver out, because the parent times its own cells and a
# driver here would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream, the ISP abuts on the west edge
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$outside -max 4.7 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs

# Output stream, the disparity engine sits across a channel
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] status_error}]
set_output_delay {*}$outside -max 5.9 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Test ports
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4.7 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 5.9 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# RESET
set_input_delay {*}$outside -max 4.7 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
# rst_n is asynchronous to clk and reaches only the synchronizer's two flops in this mode. It keeps the
# input budget and is bounded at one period, which covers the recovery check without a clock relation.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 11.76
# The release is resampled by the synchronizer's first flop, so it has no removal check.
set_false_path -hold -from [get_ports rst_n]
