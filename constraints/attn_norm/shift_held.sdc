# SHIFT CONTROLS
# Sign-off times shift with both test inputs high, as the tester drives them.
set_case_analysis 1 [get_ports {scan_en test_mode}]
