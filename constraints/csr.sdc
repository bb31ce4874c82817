# Register port and interrupt on clk_reg

source /opt/signoff/sdc.tcl

# Budget 1,180 ps outside the block, from the mean arrival of clk_reg
set csr_clock [at_mean_arrival clk_reg]
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$csr_clock -max 1180 $csr_inputs
set_input_delay {*}$csr_clock -min 0 $csr_inputs
set_output_delay {*}$csr_clock -max 1180 $csr_outputs
set_output_delay {*}$csr_clock -min 0 $csr_outputs
