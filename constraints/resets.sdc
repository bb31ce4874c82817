# Asynchronous reset inputs

# Bound each reset to one period of its domain's clock from the pin, and check no hold,
# because both enter through reset synchronizers (or, in test_mode, reach the flops directly
# while the tester holds them steady)
set core_period [get_property [get_clocks clk] period]
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set register_period [get_property [get_clocks clk_reg] period]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
