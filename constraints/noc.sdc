# NoC slave ports 0 to 3

source /opt/signoff/sdc.tcl

set noc_inputs [get_ports -filter "direction == input" noc*]
set noc_outputs [get_ports -filter "direction == output" noc*]

# Drive the inputs from the neighbours' buffer and load the outputs as the neighbours do
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $noc_inputs
set_load 5 $noc_outputs

# Budget 530 ps outside the block, from the mean arrival of clk
set noc_clock [at_mean_arrival clk]
set_input_delay {*}$noc_clock -max 530 $noc_inputs
set_input_delay {*}$noc_clock -min 0 $noc_inputs
set_output_delay {*}$noc_clock -max 530 $noc_outputs
set_output_delay {*}$noc_clock -min 0 $noc_outputs
