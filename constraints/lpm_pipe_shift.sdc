# CLOCK
# The chip's clock controller shifts at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# Shift holds test mode on. scan_enable is high at every shift edge but is left
# free here, so that its paths to the scan flops and the write buffer's clock
# gates are timed against its shift budget below.
# test_mode is constant in this mode
set_case_analysis 1 [get_ports test_mode]

# INTEGRATION ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# In shift every port gets 40% of the period, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set shift_delay [expr {0.4 * 10000}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $shift_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $shift_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
