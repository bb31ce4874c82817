# Scan shift mode settings

# Hold scan and test controls at their shift values
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
