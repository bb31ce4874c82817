# Functional mode settings

# Hold scan_en low, so that every flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode low, so that the resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]
