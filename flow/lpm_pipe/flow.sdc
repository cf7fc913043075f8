# The functional sign-off constraints, with the test pins left free so that scan_enable gets
# its buffer tree and the shift paths get hold repair.
source $::env(PROJECT_DIR)/constraints/lpm_pipe_func.sdc

# TEST PINS
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_enable]
