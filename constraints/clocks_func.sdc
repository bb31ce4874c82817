# Clocks of the functional mode

create_clock -name clk -period 1176 [get_ports clk]

# clk_reg is divided by two outside the block, with its rising edges on those of clk
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 [get_ports clk_reg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
