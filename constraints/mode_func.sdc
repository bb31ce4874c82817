# Functional mode settings

# Hold scan and test controls at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# With scan_en at 0 every flop takes D, so scan_in reaches no register and scan_out carries no data
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
