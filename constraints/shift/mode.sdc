# straps
# test_mode selects clk_scan at every test-clock mux and scan_en selects the scan inputs of the flops
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# reference
# the PLL is disabled in test mode and clk_ref reaches nothing else in shift, so the tester holds it low
set_case_analysis 0 [get_ports clk_ref]
