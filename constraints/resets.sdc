# Asynchronous reset inputs

# Bound both resets by the period of clk, the faster clock, which a generated clock's period
# can't give before the timing graph exists
set reset_bound [get_property [get_clocks clk] period]

set_input_delay 0 -clock clk [get_ports rst_n]

# Bound rst_n from the pin: it enters through a reset synchronizer, or in test_mode reaches the
# flops directly while the tester holds it steady
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]

# Check no hold on rst_n, for the same reason
set_false_path -hold -from [get_ports rst_n]

set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]

# Bound rst_reg_n from the pin, as rst_n
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_reg_n]

# Check no hold on rst_reg_n, as rst_n
set_false_path -hold -from [get_ports rst_reg_n]
