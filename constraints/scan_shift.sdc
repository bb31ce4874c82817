# Scan ports in shift mode

source /opt/signoff/sdc.tcl

# Drive the scan inputs from the tester's buffer and load the scan outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_in*]
set_load 5 [get_ports scan_out*]

# Budget chains 0 to 14 on clk and chain 15 on clk_reg, 4 ns outside the block
set core_clock [at_mean_arrival clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set register_clock [at_mean_arrival clk_reg]
set_input_delay {*}$register_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]
