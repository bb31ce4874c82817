# Scan shift mode settings

# Hold scan_en high, so that every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high, so that the resets bypass their synchronizers under the tester's control
set_case_analysis 1 [get_ports test_mode]
