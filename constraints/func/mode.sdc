# straps
# test_mode and scan_en are held low in functional operation, which selects the PLL and the flops' data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
