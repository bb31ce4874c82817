# Functional mode settings

# Hold scan and test controls at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
