# CLOCKS
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_enable]
# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The store macros have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# LOOKUP PORTS
set core_ref [at_mean_arrival clk_core]
set_input_delay {*}$core_ref -max 540 [get_ports key*]
set_input_delay {*}$core_ref -min 0 [get_ports key*]
set_output_delay {*}$core_ref -max 540 [get_ports nh*]
set_output_delay {*}$core_ref -min 0 [get_ports nh*]

# AHB-LITE PORT
set fabric_ref [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_ref -max 900 $ahb_inputs
set_input_delay {*}$fabric_ref -min 0 $ahb_inputs
set_output_delay {*}$fabric_ref -max 900 $ahb_outputs
set_output_delay {*}$fabric_ref -min 0 $ahb_outputs

# SCAN PORTS
# Every chain starts with the fabric flops of its top segment, so scan_in is timed against
# clk_fabric.
set_input_delay {*}$fabric_ref -max [expr {0.4 * 2000}] [get_ports scan_in*]
set_input_delay {*}$fabric_ref -min 0 [get_ports scan_in*]
set_input_delay {*}$core_ref -max [expr {0.4 * 833}] [get_ports {scan_enable test_mode}]
set_input_delay {*}$core_ref -min 0 [get_ports {scan_enable test_mode}]
set_output_delay {*}$core_ref -max [expr {0.4 * 833}] [get_ports scan_out*]
set_output_delay {*}$core_ref -min 0 [get_ports scan_out*]

# TAP PORTS
set tck_ref [at_mean_arrival tck]
set_input_delay {*}$tck_ref -max [expr {0.4 * 40000}] [get_ports {tms tdi}]
set_input_delay {*}$tck_ref -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_ref -max [expr {0.4 * 40000}] [get_ports tdo]
set_output_delay {*}$tck_ref -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
set reset_ports [get_ports {rst_core_n rst_fabric_n trst_n}]
# The reset pins are asynchronous to every clock. Their paths to the synchronizers, and through
# the test-mode bypass to the logic, are bounded by one core period.
set_max_delay 833 -ignore_clock_latency -from $reset_ports
# Asynchronous reset pins have no hold relation to any clock.
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# Core and fabric clocks are asynchronous. Every crossing goes through a synchronizer or a
# Gray-coded pointer, bounded by one core period to keep pointer bits and queue data within one
# sampling cycle of each other.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Asynchronous crossing from fabric to core has no hold relation.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Core to fabric: synchronized status levels, the queue read pointer and the store read data,
# bounded like the other direction.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Asynchronous crossing from core to fabric has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The BIST enable crosses from the TAP to the core through a two-flop synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# Asynchronous crossing from TAP to core has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# BIST status crosses back to the TAP, the fail bits qualified by a synchronized done bit.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# Asynchronous crossing from core to TAP has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
