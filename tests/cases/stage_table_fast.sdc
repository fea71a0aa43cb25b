source constraints/szeged_rect.func.sdc

# CLOCK
# The period is cut to 9 ns, at which the longest coordinate and filter stages pass 90% of it.
create_clock -name clk -period 9.0 [get_ports clk]
