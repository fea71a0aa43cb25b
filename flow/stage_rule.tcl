# STAGE RULE
# Every register-to-register stage must arrive within 90% of the period, a rule that no clock
# constraint carries. A repair pass of its own times the block on an ideal clock of 90% of the period
# without uncertainty, which is how the stage table measures a stage (the data path from the launching
# clock pin plus setup), and the constraints are read again after it. The SRAM reads are set aside in
# the pass as in the rule, because no repair shortens the macro's own clock to output.
set stage_share 0.9

proc repair_stage_rule {args} {
    global stage_share
    set period [get_property [get_clocks clk] period]
    set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"]
    create_clock -name clk -period [expr {$stage_share * $period}] [get_ports clk]
    set_clock_uncertainty 0 [get_clocks clk]
    unset_propagated_clock [get_clocks clk]
    set_false_path -setup -from $macro_clocks
    repair_timing -setup {*}$args
    unset_path_exceptions -setup -from $macro_clocks
    read_constraints
}
