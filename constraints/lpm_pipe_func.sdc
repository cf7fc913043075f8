# CLOCK
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The fakeram views are typical only, so the macros carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# MODE
# Functional mode holds scan and test off.
# test_mode is constant in this mode
set_case_analysis 0 [get_ports test_mode]
# scan_enable is constant in this mode
set_case_analysis 0 [get_ports scan_enable]

# INTEGRATION ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Lookup key and result
set lookup_delay 610
set_input_delay {*}$outside -max $lookup_delay [get_ports {key_valid key_addr[*] key_handle[*]}]
set_input_delay {*}$outside -min 0 [get_ports {key_valid key_addr[*] key_handle[*]}]
set_output_delay {*}$outside -max $lookup_delay [get_ports {nh_valid nh_index[*] nh_handle[*]}]
set_output_delay {*}$outside -min 0 [get_ports {nh_valid nh_index[*] nh_handle[*]}]

# Write port, BIST and reset from the top's tap registers
set tap_delay 433
set_input_delay {*}$outside -max $tap_delay [get_ports {wr_valid wr_table[*] wr_addr[*] wr_data[*] bist_start rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {wr_valid wr_table[*] wr_addr[*] wr_data[*] bist_start rst_n}]
set_output_delay {*}$outside -max $tap_delay [get_ports {wr_done bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wr_done bist_done bist_fail[*]}]

# Scan and test pins
set test_delay [expr {0.4 * 833}]
set_input_delay {*}$outside -max $test_delay [get_ports {scan_in[*] scan_enable test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_enable test_mode}]
set_output_delay {*}$outside -max $test_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_out is read only in shift. Here scan_enable is 0, so the next chain
# segment's scan flops and the top's scan_enable gate ignore it, and its setup
# is false. Its hold check stays.
set_false_path -setup -to [get_ports {scan_out[*]}]
