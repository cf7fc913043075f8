# The first stage of the fabric reset synchronizer drives a command register's D, so its state is used in test_mode.
# expect: reset_stage_cone u_ahb_slave.cmd_next_hop[0]$_SDFFE_PN0P_
/ \\u_ahb_slave\.cmd_next_hop\[0\]\$_SDFFE_PN0P_ /,/;/s/\.D([^)]*)/.D(\\u_reset_ctrl.u_fabric_fabric.stage[0] )/
