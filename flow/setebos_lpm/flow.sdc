# The functional sign-off constraints, with the changes that only the flow reads: the test pins
# get their buffer trees, and the hold that shift times on the reset pins is repaired too.
source $::env(PROJECT_DIR)/constraints/setebos_lpm_func.sdc

# TEST PINS
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
# test_mode is constant in every mode, so its tree is built for slew and capacitance alone.
set_false_path -from [get_ports test_mode]
# scan_enable is timed only in shift, with 40% of the 10 ns period outside the block. This
# bound gives its tree the rest of that period less the setup uncertainty, in place of the one
# core cycle of this SDC. The path still counts the 333 ps functional input delay, so the tree
# gets that much less than shift allows. The hold check stays, as shift times it.
set_max_delay [expr {10000 - 0.4 * 10000 - 25}] -from [get_ports scan_enable]

# The scan outputs are repaired against their shift window. A chain's last lockup latch
# launches on the falling edge, and shift leaves a tenth of its 10 ns period from there to the
# tester's strobe.
set_output_delay {*}$core_ref -max [expr {833 / 2.0 - 0.1 * 10000}] [get_ports scan_out*]

# RESETS
# In shift the tester drives rst_core_n and rst_fabric_n in step with the scan clock through
# the test-mode bypass, and shift times their hold. The same minimum input delays here let the
# flow repair that hold too; paths into the reset synchronizers stay out, as in shift. They get
# no maximum input delay, so the flow leaves their one-period bound to sign-off, which found
# 755 ps to spare on it in run T8: counted from the registers' mean clock arrival, 270 to
# 550 ps after the edge, that bound left the flow no room for the delay that the hold needs
# (run T10), and a maximum from the ideal edge moved the minimum's reference too.
unset_path_exceptions -hold -from $reset_ports
set_input_delay {*}$core_ref -min 0 [get_ports rst_core_n]
set_input_delay {*}$fabric_ref -min 0 [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}] -to [get_pins {u_reset_ctrl.*.stage*/RESETN}]

# CLOCK CROSSINGS
# The hold cuts start at the registers, so that each reset pin, which shift times against its
# own clock, keeps its hold check into the other domain.
unset_path_exceptions -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_fabric] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_fabric]
