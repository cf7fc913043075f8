# The functional sign-off constraints with the test pins left free, so that the timing model
# keeps the arcs of the scan and test pins for shift and capture.
source $::env(PROJECT_DIR)/constraints/setebos_lpm_func.sdc

# TEST PINS
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
