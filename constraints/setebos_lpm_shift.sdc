# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_enable is high at every shift edge but is left free, so that its paths to the scan
# flops, the clock gates' test enables, the partitions and the scan_in and scan_out gates
# are timed against its shift budget under SCAN PORTS.
# Shift mode: the reset pins bypass the synchronizers.
set_case_analysis 1 [get_ports test_mode]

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
set_input_delay {*}$core_ref -max [expr {0.4 * 10000}] [get_ports key*]
set_input_delay {*}$core_ref -min 0 [get_ports key*]
set_output_delay {*}$core_ref -max [expr {0.4 * 10000}] [get_ports nh*]
set_output_delay {*}$core_ref -min 0 [get_ports nh*]

# AHB-LITE PORT
set fabric_ref [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_ref -max [expr {0.4 * 10000}] $ahb_inputs
set_input_delay {*}$fabric_ref -min 0 $ahb_inputs
set_output_delay {*}$fabric_ref -max [expr {0.4 * 10000}] $ahb_outputs
set_output_delay {*}$fabric_ref -min 0 $ahb_outputs

# SCAN PORTS
# Every chain starts with the fabric flops of its top segment, so scan_in is timed against
# clk_fabric.
set_input_delay {*}$fabric_ref -max [expr {0.4 * 10000}] [get_ports scan_in*]
set_input_delay {*}$fabric_ref -min 0 [get_ports scan_in*]
set_input_delay {*}$core_ref -max [expr {0.4 * 10000}] [get_ports {scan_enable test_mode}]
set_input_delay {*}$core_ref -min 0 [get_ports {scan_enable test_mode}]
set_output_delay {*}$core_ref -max [expr {0.4 * 10000}] [get_ports scan_out*]
set_output_delay {*}$core_ref -min 0 [get_ports scan_out*]

# TAP PORTS
set tck_ref [at_mean_arrival tck]
set_input_delay {*}$tck_ref -max [expr {0.4 * 40000}] [get_ports {tms tdi}]
set_input_delay {*}$tck_ref -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_ref -max [expr {0.4 * 40000}] [get_ports tdo]
set_output_delay {*}$tck_ref -min 0 [get_ports tdo]

# RESETS
# With test_mode high the reset pins bypass the synchronizers and the tester drives them in
# step with the scan clock, so the core and fabric resets are timed like the scan pins.
set_input_delay {*}$core_ref -max [expr {0.4 * 10000}] [get_ports rst_core_n]
set_input_delay {*}$core_ref -min 0 [get_ports rst_core_n]
set_input_delay {*}$fabric_ref -max [expr {0.4 * 10000}] [get_ports rst_fabric_n]
set_input_delay {*}$fabric_ref -min 0 [get_ports rst_fabric_n]
# trst_n stays asynchronous to every clock and is bounded by one functional core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports trst_n]
# The asynchronous TAP reset has no hold relation to any clock.
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# In shift one scan clock drives clk_core and clk_fabric, aligned at the pins, so the two are
# timed as one synchronous pair and the lockup latches between them are checked. Only the TAP
# clock stays asynchronous.
# The BIST enable crosses from the TAP to the core through a two-flop synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# Asynchronous crossing from TAP to core has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# BIST status crosses back to the TAP, the fail bits qualified by a synchronized done bit.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# Asynchronous crossing from core to TAP has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# CROSSINGS IN SHIFT
# At every shift edge scan_enable is high, so every scan flop takes SI, and the synchronizers,
# which are not scanned, hold nothing that a chain shifts. The functional crossings between
# clk_fabric and clk_core into data pins therefore carry no test data, and only their hold
# check is cut. The scan path through the lockup latches into SI stays checked both ways.
set core_data [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == D"]
set fabric_data [get_pins -of_objects [all_registers -clock clk_fabric -edge_triggered] -filter "name == D"]
# Fabric to core data pins: no hold check in shift.
set_false_path -hold -from [get_clocks clk_fabric] -to $core_data
# Core to fabric data pins: no hold check in shift.
set_false_path -hold -from [get_clocks clk_core] -to $fabric_data
# Removal from the reset pins into the reset synchronizers, whose outputs test_mode bypasses, is
# not checked in shift.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}] -to [get_pins {u_reset_ctrl.*.stage*/RESETN}]
