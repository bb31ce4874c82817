# Register port and interrupt on clk_reg

source /opt/signoff/sdc.tcl

set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]

# Drive the inputs from the neighbours' buffer and load the outputs as the neighbours do
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $csr_inputs
set_load 5 $csr_outputs

# Budget 1,180 ps outside the block, from the mean arrival of clk_reg
set csr_clock [at_mean_arrival clk_reg]
set_input_delay {*}$csr_clock -max 1180 $csr_inputs
set_input_delay {*}$csr_clock -min 0 $csr_inputs
set_output_delay {*}$csr_clock -max 1180 $csr_outputs
set_output_delay {*}$csr_clock -min 0 $csr_outputs
